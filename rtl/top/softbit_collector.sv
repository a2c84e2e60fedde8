// Merges the partition result streams into the soft-bit port, one whole burst at a time.
module softbit_collector
  import urbanax_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   port_reset_n,   // beside the soft_ ports

  // PARTITION RESULTS
  input  logic [PARTITIONS-1:0]                  result_valid,
  input  logic [PARTITIONS-1:0]                  result_last,
  input  logic [PARTITIONS-1:0][RESULT_WIDTH-1:0] result_data,
  output logic [PARTITIONS-1:0]                  result_ready,
  output logic [PARTITIONS-1:0]                  partition_release,

  // SOFT-BIT PORT
  output logic                                   soft_valid,
  input  logic                                   soft_ready,
  output logic [RESULT_WIDTH-1:0]                soft_data,
  output logic                                   soft_last
);

  // FINISH ORDER
  // A partition is announced at its first result_valid. Announcements in one
  // cycle are ordered by partition number.
  logic [PARTITIONS-1:0] announced;
  logic [PARTITIONS-1:0] newly_announced;
  logic [PARTITIONS-1:0] older [PARTITIONS];     // older[i][j]: partition i finished before j
  logic [PARTITIONS-1:0] oldest;
  logic [PARTITIONS-1:0] finished;

  assign newly_announced = result_valid & ~announced;

  always_ff @(posedge clock) begin
    for (int row = 0; row < PARTITIONS; row++) begin
      for (int column = 0; column < PARTITIONS; column++) begin
        if (newly_announced[row] & newly_announced[column]) begin
          older[row][column] <= row < column;
        end else if (newly_announced[row]) begin
          older[row][column] <= 1'b0;
        end else if (newly_announced[column]) begin
          older[row][column] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      announced <= '0;
    end else begin
      announced <= (announced | newly_announced) & ~finished;
    end
  end

  always_comb begin
    for (int row = 0; row < PARTITIONS; row++) begin
      oldest[row] = announced[row];
      for (int column = 0; column < PARTITIONS; column++) begin
        if (column != row) begin
          oldest[row] = oldest[row] & (~announced[column] | older[row][column]);
        end
      end
    end
  end

  // CURRENT BURST
  logic [PARTITIONS-1:0]   current;
  logic                    current_valid;
  logic                    input_valid;
  logic                    input_last;
  logic [RESULT_WIDTH-1:0] input_data;
  logic                    input_ready;
  logic                    accept;
  logic                    skid_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
    end else if (!current_valid) begin
      current_valid <= |announced;
    end else if (accept & input_last) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!current_valid) begin
      current <= oldest;
    end
  end

  always_comb begin
    input_data = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (current[partition]) begin
        input_data = input_data | result_data[partition];
      end
    end
  end

  assign input_valid = current_valid & |(result_valid & current);
  assign input_last = |(result_last & current);
  assign input_ready = current_valid & ~skid_valid;
  assign result_ready = input_ready ? current : '0;
  assign accept = input_valid & input_ready;
  assign finished = (accept & input_last) ? current : '0;

  // BUSY RELEASE
  // The release is registered. The gate then stays open one cycle longer,
  // in which the partition is already idle.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      partition_release <= '0;
    end else begin
      partition_release <= finished;
    end
  end

  // OUTPUT AND SKID REGISTERS
  // The skid register keeps result_ready a register output.
  logic                    output_valid;
  logic                    output_free;
  logic [RESULT_WIDTH-1:0] skid_data;
  logic                    skid_last;

  assign output_free = ~output_valid | soft_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      soft_last <= 1'b0;
    end else if (output_free & skid_valid) begin
      soft_data <= skid_data;
      soft_last <= skid_last;
    end else if (output_free & accept) begin
      soft_data <= input_data;
      soft_last <= input_last;
    end
  end

  always_ff @(posedge clock) begin
    if (~output_free & accept) begin
      skid_data <= input_data;
      skid_last <= input_last;
    end
  end

  assign soft_valid = output_valid & port_reset_n;

endmodule
