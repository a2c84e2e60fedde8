// Equalizer partition: one burst at a time, from burst beats to soft bits.
module eq_partition #(
  parameter int BM_UNITS = 3
) (
  input  logic         eq_clk,
  input  logic         eq_rst_n,
  input  logic         burst_start,
  input  logic [3:0]   burst_carrier,
  input  logic [15:0]  burst_timeslot,
  input  logic [25:0]  burst_sequence,
  input  logic         burst_valid,
  input  logic [127:0] burst_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [31:0]  result_data,
  output logic         result_last,
  output logic         idle,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET PIPELINE
  // The reset arrives with the top's share of the period spent, so it is
  // registered once here and fans out from the register.
  logic rst_n;

  always_ff @(posedge eq_clk) begin
    rst_n <= eq_rst_n;
  end

  // BUFFER PORTS
  logic         burst_ce;
  logic         burst_we;
  logic [7:0]   burst_addr;
  logic [127:0] burst_wdata;
  logic [127:0] burst_rdata;
  logic         decision_ce;
  logic         decision_we;
  logic [7:0]   decision_addr;
  logic [63:0]  decision_wdata;
  logic [63:0]  decision_rdata;

  burst_sram u_burst_sram (
    .clk       (eq_clk),
    .rst_n     (rst_n),
    .mem_ce    (burst_ce),
    .mem_we    (burst_we),
    .mem_addr  (burst_addr),
    .mem_wdata (burst_wdata),
    .mem_rdata (burst_rdata)
  );

  decision_sram u_decision_sram (
    .clk       (eq_clk),
    .rst_n     (rst_n),
    .mem_ce    (decision_ce),
    .mem_we    (decision_we),
    .mem_addr  (decision_addr),
    .mem_wdata (decision_wdata),
    .mem_rdata (decision_rdata)
  );

  // SEQUENCER
  logic         receiver_done;
  logic         channel_start;
  logic         channel_done;
  logic         covariance_start;
  logic         covariance_done;
  logic         whitener_start;
  logic         whitener_done;
  logic         detect_start;
  logic         detect_done;
  logic         traceback_start;
  logic         traceback_done;
  logic         sender_start;
  logic         sender_done;

  logic         receiver_ce;
  logic         receiver_we;
  logic [7:0]   receiver_addr;
  logic [127:0] receiver_wdata;
  logic         channel_ce;
  logic         channel_we;
  logic [7:0]   channel_addr;
  logic [127:0] channel_wdata;
  logic         covariance_ce;
  logic         covariance_we;
  logic [7:0]   covariance_addr;
  logic [127:0] covariance_wdata;
  logic         whitener_ce;
  logic         whitener_we;
  logic [7:0]   whitener_addr;
  logic [127:0] whitener_wdata;
  logic         scheduler_ce;
  logic [7:0]   scheduler_addr;

  logic         bank_ce;
  logic         bank_we;
  logic [7:0]   bank_addr;
  logic [63:0]  bank_wdata;
  logic         traceback_ce;
  logic         traceback_we;
  logic [7:0]   traceback_addr;
  logic [63:0]  traceback_wdata;
  logic         sender_ce;
  logic [7:0]   sender_addr;

  partition_control u_control (
    .clk              (eq_clk),
    .rst_n            (rst_n),
    .burst_start      (burst_start),
    .idle             (idle),
    .receiver_done    (receiver_done),
    .channel_start    (channel_start),
    .channel_done     (channel_done),
    .covariance_start (covariance_start),
    .covariance_done  (covariance_done),
    .whitener_start   (whitener_start),
    .whitener_done    (whitener_done),
    .detect_start     (detect_start),
    .detect_done      (detect_done),
    .traceback_start  (traceback_start),
    .traceback_done   (traceback_done),
    .sender_start     (sender_start),
    .sender_done      (sender_done),
    .receiver_ce      (receiver_ce),
    .receiver_we      (receiver_we),
    .receiver_addr    (receiver_addr),
    .receiver_wdata   (receiver_wdata),
    .channel_ce       (channel_ce),
    .channel_we       (channel_we),
    .channel_addr     (channel_addr),
    .channel_wdata    (channel_wdata),
    .covariance_ce    (covariance_ce),
    .covariance_we    (covariance_we),
    .covariance_addr  (covariance_addr),
    .covariance_wdata (covariance_wdata),
    .whitener_ce      (whitener_ce),
    .whitener_we      (whitener_we),
    .whitener_addr    (whitener_addr),
    .whitener_wdata   (whitener_wdata),
    .scheduler_ce     (scheduler_ce),
    .scheduler_addr   (scheduler_addr),
    .burst_ce         (burst_ce),
    .burst_we         (burst_we),
    .burst_addr       (burst_addr),
    .burst_wdata      (burst_wdata),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .traceback_ce     (traceback_ce),
    .traceback_we     (traceback_we),
    .traceback_addr   (traceback_addr),
    .traceback_wdata  (traceback_wdata),
    .sender_ce        (sender_ce),
    .sender_addr      (sender_addr),
    .decision_ce      (decision_ce),
    .decision_we      (decision_we),
    .decision_addr    (decision_addr),
    .decision_wdata   (decision_wdata)
  );

  // ESTIMATION
  logic [3:0]   carrier;
  logic [15:0]  timeslot;
  logic [25:0]  training_sequence;
  logic [639:0] taps;
  logic [191:0] inverse;
  logic [31:0]  weight_mantissa;
  logic [23:0]  weight_exponent;
  logic [11:0]  row_shift;
  logic [4:0]   noise_shift;
  logic [639:0] white_taps;

  burst_receiver u_receiver (
    .clk               (eq_clk),
    .rst_n             (rst_n),
    .burst_start       (burst_start),
    .burst_valid       (burst_valid),
    .burst_data        (burst_data),
    .burst_carrier     (burst_carrier),
    .burst_timeslot    (burst_timeslot),
    .burst_sequence    (burst_sequence),
    .carrier           (carrier),
    .timeslot          (timeslot),
    .training_sequence (training_sequence),
    .done              (receiver_done),
    .mem_ce            (receiver_ce),
    .mem_we            (receiver_we),
    .mem_addr          (receiver_addr),
    .mem_wdata         (receiver_wdata)
  );

  channel_estimator u_channel (
    .clk               (eq_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (channel_start),
    .training_sequence (training_sequence),
    .done              (channel_done),
    .taps              (taps),
    .mem_ce            (channel_ce),
    .mem_we            (channel_we),
    .mem_addr          (channel_addr),
    .mem_wdata         (channel_wdata),
    .mem_rdata         (burst_rdata)
  );

  covariance_estimator u_covariance (
    .clk               (eq_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (covariance_start),
    .training_sequence (training_sequence),
    .taps              (taps),
    .done              (covariance_done),
    .inverse           (inverse),
    .weight_mantissa   (weight_mantissa),
    .weight_exponent   (weight_exponent),
    .row_shift         (row_shift),
    .noise_shift       (noise_shift),
    .mem_ce            (covariance_ce),
    .mem_we            (covariance_we),
    .mem_addr          (covariance_addr),
    .mem_wdata         (covariance_wdata),
    .mem_rdata         (burst_rdata)
  );

  whitener u_whitener (
    .clk        (eq_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (whitener_start),
    .taps       (taps),
    .inverse    (inverse),
    .row_shift  (row_shift),
    .done       (whitener_done),
    .white_taps (white_taps),
    .mem_ce     (whitener_ce),
    .mem_we     (whitener_we),
    .mem_addr   (whitener_addr),
    .mem_wdata  (whitener_wdata),
    .mem_rdata  (burst_rdata)
  );

  // BRANCH METRICS
  logic                   term_valid;
  logic [1:0]             term_subchannel;
  logic [5*BM_UNITS-1:0]  term_branch;
  logic [33:0]            received_minus;
  logic [33:0]            received_plus;
  logic [33:0]            pair_a_sum;
  logic [33:0]            pair_a_difference;
  logic [33:0]            pair_b_sum;
  logic [33:0]            pair_b_difference;
  logic [BM_UNITS-1:0]    metric_valid;
  logic [12*BM_UNITS-1:0] metric;

  branch_scheduler #(
    .BM_UNITS (BM_UNITS)
  ) u_scheduler (
    .clk               (eq_clk),
    .rst_n             (rst_n),
    .start             (detect_start),
    .white_taps        (white_taps),
    .mem_ce            (scheduler_ce),
    .mem_addr          (scheduler_addr),
    .mem_rdata         (burst_rdata),
    .term_valid        (term_valid),
    .term_subchannel   (term_subchannel),
    .term_branch       (term_branch),
    .received_minus    (received_minus),
    .received_plus     (received_plus),
    .pair_a_sum        (pair_a_sum),
    .pair_a_difference (pair_a_difference),
    .pair_b_sum        (pair_b_sum),
    .pair_b_difference (pair_b_difference)
  );

  for (genvar unit = 0; unit < BM_UNITS; unit++) begin : g_unit
    branch_metric u_branch_metric (
      .clk               (eq_clk),
      .rst_n             (rst_n),
      .term_valid        (term_valid),
      .term_subchannel   (term_subchannel),
      .term_branch       (term_branch[5*unit +: 5]),
      .received_minus    (received_minus),
      .received_plus     (received_plus),
      .pair_a_sum        (pair_a_sum),
      .pair_a_difference (pair_a_difference),
      .pair_b_sum        (pair_b_sum),
      .pair_b_difference (pair_b_difference),
      .weight_mantissa   (weight_mantissa),
      .weight_exponent   (weight_exponent),
      .metric_valid      (metric_valid[unit]),
      .metric            (metric[12*unit +: 12])
    );
  end

  // TRELLISES
  // Start states are the training bits next to the data: symbols 64 down
  // to 61 for the backward trellis and 83 to 86 for the forward one.
  logic [383:0] branch_metrics;
  logic [207:0] branch_differences;
  logic         backward_step;
  logic         forward_step;
  logic [255:0] backward_metrics;
  logic [255:0] forward_metrics;
  logic [63:0]  backward_word;
  logic [63:0]  forward_word;

  metric_bank #(
    .BM_UNITS (BM_UNITS)
  ) u_bank (
    .clk                (eq_clk),
    .rst_n              (rst_n),
    .start              (detect_start),
    .metric_valid       (metric_valid),
    .metric             (metric),
    .branch_metrics     (branch_metrics),
    .branch_differences (branch_differences),
    .backward_step      (backward_step),
    .forward_step       (forward_step),
    .backward_word      (backward_word),
    .forward_word       (forward_word),
    .mem_ce             (bank_ce),
    .mem_we             (bank_we),
    .mem_addr           (bank_addr),
    .mem_wdata          (bank_wdata),
    .done               (detect_done)
  );

  trellis u_backward (
    .clk                (eq_clk),
    .start              (detect_start),
    .start_state        (training_sequence[3:0]),
    .step               (backward_step),
    .branch_metrics     (branch_metrics),
    .branch_differences (branch_differences),
    .metrics            (backward_metrics),
    .decision_word      (backward_word)
  );

  trellis u_forward (
    .clk                (eq_clk),
    .start              (detect_start),
    .start_state        ({training_sequence[22], training_sequence[23], training_sequence[24], training_sequence[25]}),
    .step               (forward_step),
    .branch_metrics     (branch_metrics),
    .branch_differences (branch_differences),
    .metrics            (forward_metrics),
    .decision_word      (forward_word)
  );

  // RESULT
  traceback u_traceback (
    .clk              (eq_clk),
    .rst_n            (rst_n),
    .start            (traceback_start),
    .backward_metrics (backward_metrics),
    .forward_metrics  (forward_metrics),
    .mem_ce           (traceback_ce),
    .mem_we           (traceback_we),
    .mem_addr         (traceback_addr),
    .mem_wdata        (traceback_wdata),
    .mem_rdata        (decision_rdata),
    .done             (traceback_done)
  );

  result_sender u_sender (
    .clk          (eq_clk),
    .rst_n        (rst_n),
    .start        (sender_start),
    .carrier      (carrier),
    .timeslot     (timeslot),
    .noise_shift  (noise_shift),
    .mem_ce       (sender_ce),
    .mem_addr     (sender_addr),
    .mem_rdata    (decision_rdata[31:0]),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last),
    .done         (sender_done)
  );

endmodule
