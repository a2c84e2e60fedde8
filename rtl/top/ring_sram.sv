// Ring buffer SRAM of two carriers with its row merge and read register.
module ring_sram
  import urbanax_pkg::*;
(
  input  logic                    clock,
  input  logic                    test_mode,

  // INGEST ACCESS
  input  logic                    ingest_read,
  input  logic                    ingest_write,
  input  logic [ROW_BITS-1:0]     ingest_row,
  input  logic [SAMPLE_WIDTH-1:0] ingest_sample,
  input  logic [LANE_BITS-1:0]    ingest_lane,

  // STREAM ACCESS
  input  logic                    stream_read,     // never together with an ingest access
  input  logic [ROW_BITS-1:0]     stream_row,
  input  logic                    select_half,
  output logic [HALF_WIDTH-1:0]   half_data
);

  logic                 ingest_access;
  logic                 ram_select;
  logic [ROW_BITS-1:0]  ram_address;
  logic [ROW_WIDTH-1:0] ram_data;
  logic [ROW_WIDTH-1:0] merged_row;
  logic                 read_pending;
  logic                 read_clock;
  logic [ROW_WIDTH-1:0] row_data;

  // MACRO
  // The macro is selected only for an access, to keep idle power low.
  assign ingest_access = ingest_read | ingest_write;
  assign ram_select = ingest_access | stream_read;
  assign ram_address = ingest_access ? ingest_row : stream_row;

  fakeram7_256x256 u_ram (
    .clk     (clock),
    .ce_in   (ram_select),
    .we_in   (ingest_write),
    .addr_in (ram_address),
    .wd_in   (merged_row),
    .rd_out  (ram_data)
  );

  // READ REGISTER
  // The register is clocked only in the cycle after a read. It then keeps
  // the row for the merge while the stream reads in between, and its clock
  // stays off while the ring is idle.
  always_ff @(posedge clock) begin
    read_pending <= ingest_read | stream_read;
  end

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    row_data <= ram_data;
  end

  // ROW MERGE
  // The macro has no write mask, so the sample replaces its lane in the row
  // that the ingest unit read two cycles earlier.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ingest_lane == LANE_BITS'(lane)) begin
        merged_row[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH] = ingest_sample;
      end else begin
        merged_row[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH] = row_data[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH];
      end
    end
  end

  // READ SELECT
  assign half_data = select_half ? row_data[ROW_WIDTH-1:HALF_WIDTH] : row_data[HALF_WIDTH-1:0];

endmodule
