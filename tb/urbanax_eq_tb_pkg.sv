package urbanax_eq_tb_pkg;

  // GEOMETRY
  localparam int CARRIERS = 16;
  localparam int BURSTS = 48;
  localparam int CORNER_BURSTS = 18;       // after the library, from tests/cases/corners
  localparam int ALL_BURSTS = BURSTS + CORNER_BURSTS;
  localparam int INTERFERER_BURSTS = 8;    // from tests/cases/interferer, in place of bursts 0 to 7
  localparam int WINDOW_SYMBOLS = 156;
  localparam int LINES_PER_BURST = 2 * WINDOW_SYMBOLS;
  localparam int WORDS_PER_BURST = 30;
  localparam int MAX_GROUPS = 64;

  // CLOCKS
  localparam real DEFAULT_CORE_PERIOD_NS = 1.1111;
  localparam real DFE_PERIOD_NS = 16.276;
  localparam real DFE_FIRST_EDGE_NS = 3.002;  // keeps dfe_clk edges off the core_clk edges
  localparam real SCAN_PERIOD_NS = 10.0;

  // REGISTER MAP
  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] BURSTS_QUEUED_ADDRESS = 12'h010;
  localparam logic [11:0] WINDOWS_DROPPED_ADDRESS = 12'h014;
  localparam logic [11:0] OVERRUNS_ADDRESS = 12'h018;
  localparam logic [11:0] SAMPLES_DISCARDED_ADDRESS = 12'h01C;
  localparam logic [11:0] CARRIER_ADDRESS = 12'h100;

  localparam logic [31:0] CARRIER_ENABLE = 32'h8000_0000;
  localparam logic [31:0] CARRIER_BITS = 32'h83FF_FFFF;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_00F0;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // RESET MASKS
  localparam bit [2:0] CORE_RESET = 3'b001;
  localparam bit [2:0] DFE_RESET = 3'b010;
  localparam bit [2:0] LITE_RESET = 3'b100;

  // SOFT_READY PATTERNS
  typedef enum int {
    READY_ALWAYS,
    READY_HOLD,
    READY_RANDOM
  } ready_mode_t;

  // One dfe_clk cycle of front-end stimulus
  typedef struct {
    bit valid;
    bit [3:0] carrier;
    bit [7:0] symbol;
    bit phase;
    bit [63:0] data;
    int source;              // burst the sample belongs to, -1 for filler
    int group;               // timeslot of the run, -1 for none
    bit last;                // last sample of its timeslot
    bit [2:0] reset_fall;    // resets falling during this cycle
  } sample_t;

  // A burst the bench expects on the soft-bit port
  typedef struct {
    bit [3:0] carrier;
    bit [15:0] timeslot;
    int burst;
    int group;
    int order;               // completion order
    bit optional;            // may be lost to an overrun
    bit received;
    bit lost;                // cleared by a core reset
  } expected_t;

  // A run of symbols for the front-end sequencer
  typedef struct {
    int group;
    bit [15:0] carriers;
    int first;
    int last;
    bit timeslot_end;
  } span_t;

  // One AXI4-Lite transfer for the AXI server
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } transfer_t;

  function automatic logic [11:0] carrier_address(int carrier);
    return CARRIER_ADDRESS + 12'(4 * carrier);
  endfunction

  function automatic int burst_of(int group, int carrier);
    return (group % 3) * CARRIERS + carrier;
  endfunction

endpackage
