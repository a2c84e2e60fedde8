// Result header and the 29 soft-bit words, sent on the result handshake.
module result_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  carrier,
  input  logic [15:0] timeslot,
  input  logic [4:0]  noise_shift,
  output logic        mem_ce,
  output logic [7:0]  mem_addr,
  input  logic [31:0] mem_rdata,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,
  output logic        result_last,
  output logic        done
);

  localparam logic [7:0] SOFT_FIRST_ROW = 8'd64;
  localparam logic [7:0] SOFT_LAST_ROW = 8'd92;

  // READS
  // One read is in flight at a time. Its word stays in the buffer's output
  // register until the next read, so it waits there while the output is full.
  logic       transfer;
  logic       output_free;
  logic [1:0] read_return;
  logic       word_waiting;
  logic       load_word;
  logic       read_request;

  assign transfer     = result_valid && result_ready;
  assign output_free  = !result_valid || transfer;
  assign load_word    = output_free && (read_return[1] || word_waiting);
  assign read_request = load_word && mem_addr != SOFT_LAST_ROW;
  assign done         = transfer && result_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce       <= 1'b0;
      read_return  <= '0;
      word_waiting <= 1'b0;
    end else begin
      mem_ce       <= start || read_request;
      read_return  <= {read_return[0], mem_ce};
      word_waiting <= (word_waiting || read_return[1]) && !load_word;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mem_addr <= SOFT_FIRST_ROW;
    end else if (read_request) begin
      mem_addr <= mem_addr + 8'd1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
    end else if (start) begin
      result_valid <= 1'b1;
      result_last  <= 1'b0;
    end else if (load_word) begin
      result_valid <= 1'b1;
      result_last  <= mem_addr == SOFT_LAST_ROW;
    end else if (transfer) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      result_data <= {3'd0, noise_shift, timeslot, 4'd0, carrier};
    end else if (load_word) begin
      result_data <= mem_rdata;
    end
  end

endmodule
