// Burst buffer macro with its read data registered beside it.
module burst_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_ce,
  input  logic         mem_we,
  input  logic [7:0]   mem_addr,
  input  logic [127:0] mem_wdata,
  output logic [127:0] mem_rdata
);

  logic         read_pending;
  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (macro_rdata)
  );

  // OUTPUT REGISTER
  // The macro drives rd_out only after a read, so the register loads on
  // reads alone and holds the row until the next read returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= mem_ce & ~mem_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      mem_rdata <= macro_rdata;
    end
  end

endmodule
