// Top level of the 16-carrier GSM uplink equalizer.
module urbanax_eq
  import urbanax_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      dfe_clk,
  input  logic                      dfe_rst_n,
  input  logic                      lite_rst_n,
  output logic                      lite_clk_out,

  // FRONT-END SAMPLES
  input  logic                      dfe_valid,
  input  logic [SAMPLE_WIDTH-1:0]   dfe_data,
  input  logic [CARRIER_BITS-1:0]   dfe_carrier,
  input  logic [TAG_WIDTH-1:0]      dfe_phase,

  // SOFT BITS
  output logic                      soft_valid,
  input  logic                      soft_ready,
  output logic [RESULT_WIDTH-1:0]   soft_data,
  output logic                      soft_last,

  // REGISTER INTERFACE
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [AXI_DATA_WIDTH-1:0] axi_wdata,
  input  logic [AXI_STRB_WIDTH-1:0] axi_wstrb,     // every write is a full word
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [AXI_ADDR_WIDTH-1:0] axi_araddr,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [AXI_DATA_WIDTH-1:0] axi_rdata,
  output logic [1:0]                axi_rresp,

  // TEST
  input  logic                      scan_clk,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // CLOCKS AND RESETS
  logic                  core_clock;
  logic                  lite_clock;
  logic                  dfe_clock;
  logic [PARTITIONS-1:0] eq_clock;
  logic                  lite_rise_cycle;
  logic [PARTITIONS-1:0] gate_request;
  logic [PARTITIONS-1:0] gate_enable;
  logic                  core_reset_n;
  logic                  lite_reset_n;
  logic                  dfe_reset_n;
  logic                  core_reset_dfe_n;
  logic                  fifo_write_clear_n;
  logic                  fifo_read_clear_n;

  clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .dfe_clk            (dfe_clk),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .core_rst_n         (core_rst_n),
    .lite_rst_n         (lite_rst_n),
    .dfe_rst_n          (dfe_rst_n),
    .core_clock         (core_clock),
    .lite_clock         (lite_clock),
    .dfe_clock          (dfe_clock),
    .eq_clock           (eq_clock),
    .lite_rise_cycle    (lite_rise_cycle),
    .gate_request       (gate_request),
    .gate_enable        (gate_enable),
    .core_reset_n       (core_reset_n),
    .lite_reset_n       (lite_reset_n),
    .dfe_reset_n        (dfe_reset_n),
    .core_reset_dfe_n   (core_reset_dfe_n),
    .fifo_write_clear_n (fifo_write_clear_n),
    .fifo_read_clear_n  (fifo_read_clear_n)
  );

  assign lite_clk_out = lite_clock;

  // REGISTER FILE
  logic [CARRIERS-1:0]                     carrier_enable;
  logic [CARRIERS-1:0][SEQUENCE_WIDTH-1:0] carrier_sequence;
  logic                                    counter_clear_request;
  logic [PARTITIONS-1:0]                   partition_busy;
  logic [PARTITIONS-1:0]                   partition_idle;
  logic [PARTITIONS-1:0]                   status_idle;
  logic [PENDING_WIDTH-1:0]                pending_count;
  logic [COUNTER_WIDTH-1:0]                bursts_queued;
  logic [COUNTER_WIDTH-1:0]                windows_dropped;
  logic [COUNTER_WIDTH-1:0]                overruns;
  logic [COUNTER_WIDTH-1:0]                samples_discarded;

  axi_regs u_axi_regs (
    .clock                 (lite_clock),
    .reset_n               (lite_reset_n),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_awaddr            (axi_awaddr),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wdata             (axi_wdata),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .carrier_enable        (carrier_enable),
    .carrier_sequence      (carrier_sequence),
    .counter_clear_request (counter_clear_request),
    .partition_busy        (partition_busy),
    .partition_idle        (status_idle),
    .pending_count         (pending_count),
    .bursts_queued         (bursts_queued),
    .windows_dropped       (windows_dropped),
    .overruns              (overruns),
    .samples_discarded     (samples_discarded)
  );

  // INGEST
  logic [RINGS-1:0]          ring_read;
  logic [RINGS-1:0]          ring_write;
  logic [ROW_BITS-1:0]       ring_row;
  logic [SAMPLE_WIDTH-1:0]   ring_sample;
  logic [LANE_BITS-1:0]      ring_lane;
  logic                      claim_valid;
  logic [CARRIER_BITS-1:0]   claim_carrier;
  logic [ROW_BITS-1:0]       claim_row;
  logic                      completion_valid;
  logic [CARRIER_BITS-1:0]   completion_carrier;
  logic [ROW_BITS-1:0]       completion_base;
  logic [SEQUENCE_WIDTH-1:0] completion_sequence;
  logic [TIMESLOT_WIDTH-1:0] completion_timeslot;
  logic                      window_broken;
  logic [COUNTER_WIDTH-1:0]  discard_increment;

  dfe_ingest u_dfe_ingest (
    .dfe_clock           (dfe_clock),
    .dfe_reset_n         (dfe_reset_n),
    .core_reset_dfe_n    (core_reset_dfe_n),
    .fifo_write_clear_n  (fifo_write_clear_n),
    .dfe_valid           (dfe_valid),
    .dfe_data            (dfe_data),
    .dfe_carrier         (dfe_carrier),
    .dfe_phase           (dfe_phase),
    .core_clock          (core_clock),
    .core_reset_n        (core_reset_n),
    .fifo_read_clear_n   (fifo_read_clear_n),
    .carrier_enable      (carrier_enable),
    .carrier_sequence    (carrier_sequence),
    .ring_read           (ring_read),
    .ring_write          (ring_write),
    .ring_row            (ring_row),
    .ring_sample         (ring_sample),
    .ring_lane           (ring_lane),
    .claim_valid         (claim_valid),
    .claim_carrier       (claim_carrier),
    .claim_row           (claim_row),
    .completion_valid    (completion_valid),
    .completion_carrier  (completion_carrier),
    .completion_base     (completion_base),
    .completion_sequence (completion_sequence),
    .completion_timeslot (completion_timeslot),
    .window_broken       (window_broken),
    .discard_increment   (discard_increment)
  );

  // RING BUFFERS
  // Ring k holds carrier 2k in bits 127:0 and carrier 2k+1 in bits 255:128.
  logic [RINGS-1:0]                 stream_read;
  logic [ROW_BITS-1:0]              stream_row;
  logic                             select_half;
  logic [RINGS-1:0][HALF_WIDTH-1:0] ring_half_data;

  ring_sram u_ring0 (
    .clock         (core_clock),
    .test_mode     (test_mode),
    .ingest_read   (ring_read[0]),
    .ingest_write  (ring_write[0]),
    .ingest_row    (ring_row),
    .ingest_sample (ring_sample),
    .ingest_lane   (ring_lane),
    .stream_read   (stream_read[0]),
    .stream_row    (stream_row),
    .select_half   (select_half),
    .half_data     (ring_half_data[0])
  );

  ring_sram u_ring1 (
    .clock         (core_clock),
    .test_mode     (test_mode),
    .ingest_read   (ring_read[1]),
    .ingest_write  (ring_write[1]),
    .ingest_row    (ring_row),
    .ingest_sample (ring_sample),
    .ingest_lane   (ring_lane),
    .stream_read   (stream_read[1]),
    .stream_row    (stream_row),
    .select_half   (select_half),
    .half_data     (ring_half_data[1])
  );

  ring_sram u_ring2 (
    .clock         (core_clock),
    .test_mode     (test_mode),
    .ingest_read   (ring_read[2]),
    .ingest_write  (ring_write[2]),
    .ingest_row    (ring_row),
    .ingest_sample (ring_sample),
    .ingest_lane   (ring_lane),
    .stream_read   (stream_read[2]),
    .stream_row    (stream_row),
    .select_half   (select_half),
    .half_data     (ring_half_data[2])
  );

  ring_sram u_ring3 (
    .clock         (core_clock),
    .test_mode     (test_mode),
    .ingest_read   (ring_read[3]),
    .ingest_write  (ring_write[3]),
    .ingest_row    (ring_row),
    .ingest_sample (ring_sample),
    .ingest_lane   (ring_lane),
    .stream_read   (stream_read[3]),
    .stream_row    (stream_row),
    .select_half   (select_half),
    .half_data     (ring_half_data[3])
  );

  ring_sram u_ring4 (
    .clock         (core_clock),
    .test_mode     (test_mode),
    .ingest_read   (ring_read[4]),
    .ingest_write  (ring_write[4]),
    .ingest_row    (ring_row),
    .ingest_sample (ring_sample),
    .ingest_lane   (ring_lane),
    .stream_read   (stream_read[4]),
    .stream_row    (stream_row),
    .select_half   (select_half),
    .half_data     (ring_half_data[4])
  );

  ring_sram u_ring5 (
    .clock         (core_clock),
    .test_mode     (test_mode),
    .ingest_read   (ring_read[5]),
    .ingest_write  (ring_write[5]),
    .ingest_row    (ring_row),
    .ingest_sample (ring_sample),
    .ingest_lane   (ring_lane),
    .stream_read   (stream_read[5]),
    .stream_row    (stream_row),
    .select_half   (select_half),
    .half_data     (ring_half_data[5])
  );

  ring_sram u_ring6 (
    .clock         (core_clock),
    .test_mode     (test_mode),
    .ingest_read   (ring_read[6]),
    .ingest_write  (ring_write[6]),
    .ingest_row    (ring_row),
    .ingest_sample (ring_sample),
    .ingest_lane   (ring_lane),
    .stream_read   (stream_read[6]),
    .stream_row    (stream_row),
    .select_half   (select_half),
    .half_data     (ring_half_data[6])
  );

  ring_sram u_ring7 (
    .clock         (core_clock),
    .test_mode     (test_mode),
    .ingest_read   (ring_read[7]),
    .ingest_write  (ring_write[7]),
    .ingest_row    (ring_row),
    .ingest_sample (ring_sample),
    .ingest_lane   (ring_lane),
    .stream_read   (stream_read[7]),
    .stream_row    (stream_row),
    .select_half   (select_half),
    .half_data     (ring_half_data[7])
  );

  // DISPATCH
  logic [PARTITIONS-1:0]     partition_release;
  logic [PARTITIONS-1:0]     burst_valid;
  logic [PARTITIONS-1:0]     burst_start;
  logic [HALF_WIDTH-1:0]     burst_data;
  logic [CARRIER_BITS-1:0]   burst_carrier;
  logic [TIMESLOT_WIDTH-1:0] burst_timeslot;
  logic [SEQUENCE_WIDTH-1:0] burst_sequence;

  dispatcher u_dispatcher (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .test_mode             (test_mode),
    .completion_valid      (completion_valid),
    .completion_carrier    (completion_carrier),
    .completion_base       (completion_base),
    .completion_sequence   (completion_sequence),
    .completion_timeslot   (completion_timeslot),
    .claim_valid           (claim_valid),
    .claim_carrier         (claim_carrier),
    .claim_row             (claim_row),
    .window_broken         (window_broken),
    .discard_increment     (discard_increment),
    .counter_clear_request (counter_clear_request),
    .lite_rise_cycle       (lite_rise_cycle),
    .ingest_ring_access    (ring_read | ring_write),
    .stream_read           (stream_read),
    .stream_row            (stream_row),
    .select_half           (select_half),
    .ring_half_data        (ring_half_data),
    .partition_idle        (partition_idle),
    .partition_release     (partition_release),
    .gate_request          (gate_request),
    .burst_valid           (burst_valid),
    .burst_start           (burst_start),
    .burst_data            (burst_data),
    .burst_carrier         (burst_carrier),
    .burst_timeslot        (burst_timeslot),
    .burst_sequence        (burst_sequence),
    .partition_busy        (partition_busy),
    .status_idle           (status_idle),
    .pending_count         (pending_count),
    .bursts_queued         (bursts_queued),
    .windows_dropped       (windows_dropped),
    .overruns              (overruns),
    .samples_discarded     (samples_discarded)
  );

  // PARTITIONS
  logic [PARTITIONS-1:0]                   result_valid;
  logic [PARTITIONS-1:0]                   result_ready;
  logic [PARTITIONS-1:0][RESULT_WIDTH-1:0] result_data;
  logic [PARTITIONS-1:0]                   result_last;

  eq_partition u_partition0 (
    .eq_clk         (eq_clock[0]),
    .eq_rst_n       (core_reset_n),
    .burst_start    (burst_start[0]),
    .burst_carrier  (burst_carrier),
    .burst_timeslot (burst_timeslot),
    .burst_sequence (burst_sequence),
    .burst_valid    (burst_valid[0]),
    .burst_data     (burst_data),
    .result_valid   (result_valid[0]),
    .result_ready   (result_ready[0]),
    .result_data    (result_data[0]),
    .result_last    (result_last[0]),
    .idle           (partition_idle[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS+0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS+0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  eq_partition u_partition1 (
    .eq_clk         (eq_clock[1]),
    .eq_rst_n       (core_reset_n),
    .burst_start    (burst_start[1]),
    .burst_carrier  (burst_carrier),
    .burst_timeslot (burst_timeslot),
    .burst_sequence (burst_sequence),
    .burst_valid    (burst_valid[1]),
    .burst_data     (burst_data),
    .result_valid   (result_valid[1]),
    .result_ready   (result_ready[1]),
    .result_data    (result_data[1]),
    .result_last    (result_last[1]),
    .idle           (partition_idle[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS+1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS+1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  eq_partition u_partition2 (
    .eq_clk         (eq_clock[2]),
    .eq_rst_n       (core_reset_n),
    .burst_start    (burst_start[2]),
    .burst_carrier  (burst_carrier),
    .burst_timeslot (burst_timeslot),
    .burst_sequence (burst_sequence),
    .burst_valid    (burst_valid[2]),
    .burst_data     (burst_data),
    .result_valid   (result_valid[2]),
    .result_ready   (result_ready[2]),
    .result_data    (result_data[2]),
    .result_last    (result_last[2]),
    .idle           (partition_idle[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS+2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS+2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  eq_partition u_partition3 (
    .eq_clk         (eq_clock[3]),
    .eq_rst_n       (core_reset_n),
    .burst_start    (burst_start[3]),
    .burst_carrier  (burst_carrier),
    .burst_timeslot (burst_timeslot),
    .burst_sequence (burst_sequence),
    .burst_valid    (burst_valid[3]),
    .burst_data     (burst_data),
    .result_valid   (result_valid[3]),
    .result_ready   (result_ready[3]),
    .result_data    (result_data[3]),
    .result_last    (result_last[3]),
    .idle           (partition_idle[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS+3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS+3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  // Top-level chains are stitched after placement.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // SOFT-BIT PORT RESET
  // soft_valid is gated by a synchronizer of its own, which stands by the
  // soft_ ports at the east end. The core synchronizer in the hub is too far
  // from them for the port budget.
  logic soft_reset_n;

  reset_sync u_soft_reset_sync (
    .clock        (core_clock),
    .reset_n      (core_rst_n),
    .hold         (1'b0),
    .test_mode    (test_mode),
    .reset_n_sync (soft_reset_n)
  );

  // SOFT BITS
  softbit_collector u_softbit_collector (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .port_reset_n      (soft_reset_n),
    .result_valid      (result_valid),
    .result_last       (result_last),
    .result_data       (result_data),
    .result_ready      (result_ready),
    .partition_release (partition_release),
    .soft_valid        (soft_valid),
    .soft_ready        (soft_ready),
    .soft_data         (soft_data),
    .soft_last         (soft_last)
  );

  // GATE CHECK
  // The raw reset also disables the check, because the synchronizer holds an
  // arbitrary value until its first clock edge.
  burst_gate_open: assert property (@(posedge core_clock) disable iff (!core_rst_n || !core_reset_n) (burst_valid & ~gate_enable) == '0);

endmodule
