// Sizes and codes shared by the units of the top level.
package urbanax_pkg;

  // CARRIERS AND SAMPLES
  localparam int CARRIER_BITS = 4;
  localparam int CARRIERS = 1 << CARRIER_BITS;
  localparam int SAMPLE_WIDTH = 64;            // both antennas, I and Q, one phase
  localparam int TAG_WIDTH = 9;                // symbol and sample phase
  localparam int SYMBOL_BITS = TAG_WIDTH - 1;

  // BURST FRAMING
  localparam int BURST_SYMBOLS = 156;
  localparam int LAST_BURST_SYMBOL = BURST_SYMBOLS - 1;
  localparam int SEQUENCE_WIDTH = 26;
  localparam int TIMESLOT_WIDTH = 16;
  localparam int ARM_SYMBOL_LOW = 64;          // timeslot number arms from here
  localparam int ARM_SYMBOL_HIGH = 127;
  localparam int ADVANCE_SYMBOL_HIGH = 31;     // and advances below here

  // RING BUFFERS
  localparam int RINGS = CARRIERS / 2;
  localparam int ROW_BITS = 8;
  localparam int ROW_WIDTH = 256;
  localparam int HALF_WIDTH = ROW_WIDTH / 2;
  localparam int LANE_BITS = 2;                // carrier half and sample phase
  localparam int LANES = 1 << LANE_BITS;

  // PARTITIONS
  localparam int PARTITIONS = 4;
  localparam int RESULT_WIDTH = 32;
  localparam int PARTITION_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PARTITIONS * PARTITION_SCAN_CHAINS;

  // COUNTERS AND STATUS
  localparam int COUNTER_WIDTH = 16;
  localparam int PENDING_WIDTH = CARRIER_BITS + 1;   // 0 to 16 pending bursts

  // REGISTER INTERFACE
  localparam int AXI_ADDR_WIDTH = 12;
  localparam int AXI_DATA_WIDTH = 32;
  localparam int AXI_STRB_WIDTH = AXI_DATA_WIDTH / 8;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
