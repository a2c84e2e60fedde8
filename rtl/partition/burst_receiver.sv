// Writes the derotated beats of a burst into the burst SRAM.
module burst_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         burst_start,
  input  logic         burst_valid,
  input  logic [127:0] burst_data,
  input  logic [3:0]   burst_carrier,
  input  logic [15:0]  burst_timeslot,
  input  logic [25:0]  burst_sequence,
  output logic [3:0]   carrier,
  output logic [15:0]  timeslot,
  output logic [25:0]  training_sequence,
  output logic         done,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata
);

  localparam logic [7:0] LAST_ROW = 8'd155;

  logic         beat_valid;
  logic         beat_start;
  logic [127:0] beat_data;
  logic [7:0]   next_row;
  logic [7:0]   row;
  logic [127:0] derotated;

  // BURST FIELDS
  always_ff @(posedge clk) begin
    if (burst_start) begin
      carrier           <= burst_carrier;
      timeslot          <= burst_timeslot;
      training_sequence <= burst_sequence;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= burst_valid;
      beat_start <= burst_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= burst_data;
  end

  // ROW COUNT
  assign row = beat_start ? 8'd0 : next_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row <= '0;
    end else if (beat_valid) begin
      next_row <= row + 8'd1;
    end
  end

  // DEROTATION
  // Negation wraps in 16 bits, so -32768 stays -32768.
  for (genvar s = 0; s < 4; s++) begin : g_subchannel
    logic [15:0] in_i;
    logic [15:0] in_q;

    assign in_i = beat_data[32*s +: 16];
    assign in_q = beat_data[32*s+16 +: 16];

    always_comb begin
      case (row[1:0])
        2'd0: derotated[32*s +: 32] = {in_q, in_i};
        2'd1: derotated[32*s +: 32] = {-in_i, in_q};
        2'd2: derotated[32*s +: 32] = {-in_q, -in_i};
        default: derotated[32*s +: 32] = {in_i, -in_q};
      endcase
    end
  end

  // SRAM WRITE
  // A beat is written in the cycle after it arrives.
  assign mem_ce    = beat_valid;
  assign mem_we    = beat_valid;
  assign mem_addr  = row;
  assign mem_wdata = derotated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= beat_valid && row == LAST_ROW;
    end
  end

endmodule
