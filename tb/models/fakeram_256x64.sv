// Simulation model of the 256x64 decision buffer macro, with plain writes.
module fakeram_256x64 #(
  parameter int BITS = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = $clog2(WORD_DEPTH)
) (
  input  logic                  clk,
  input  logic                  ce_in,
  input  logic                  we_in,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic [BITS-1:0]       wd_in,
  output logic [BITS-1:0]       rd_out
);

  logic [BITS-1:0] memory [WORD_DEPTH];

  // The output is unknown after a write and in every unselected cycle, so a
  // design that uses it then fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in & we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
