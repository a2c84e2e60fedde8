`timescale 1ns / 1ps

module urbanax_eq_tb;

  import urbanax_eq_tb_pkg::*;

  localparam real WRITE_GUARD_NS = 200.0;   // register change to burst completion, either order
  localparam int QUEUE_DEPTH = 96;          // front-end records buffered ahead of the driver
  int printed_failures = 40;               // +printed_failures=N
  localparam int AXI_TIMEOUT = 1000;        // lite_clk cycles
  localparam int IN_FLIGHT = 4;             // samples a reset may catch between the port and the ingest unit
  localparam int FLIGHT_EDGES = 1;          // dfe_clk edges before a front-end reset whose samples count as lost

  typedef enum int {
    NO_FAULT,
    MISSING_SAMPLE,
    REPEATED_TAG,
    BAD_SYMBOL,
    MISSING_SYMBOL,
    SKIP_OPENING
  } fault_t;

  // CLOCKS AND RESETS
  real core_period_ns = DEFAULT_CORE_PERIOD_NS;
  logic core_clk = 1'b0;       // bench timing, stopped in the test_mode run
  logic dfe_clk = 1'b0;
  logic core_clk_pin = 1'b0;   // DUT ports, running in every run
  logic dfe_clk_pin = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic dfe_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  wire lite_clk_out;

  // FRONT END
  logic dfe_valid = 1'b0;
  logic [63:0] dfe_data = '0;
  logic [3:0] dfe_carrier = '0;
  logic [8:0] dfe_phase = '0;
  int dfe_source = -1;      // bench-side tags of the sample on the port
  int dfe_group = -1;
  bit dfe_last = 1'b0;

  // SOFT BITS
  wire soft_valid;
  logic soft_ready = 1'b1;
  wire [31:0] soft_data;
  wire soft_last;

  // AXI4-LITE
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // SCAN
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  wire [21:0] scan_out;

  urbanax_eq dut (
    .core_clk(core_clk_pin),
    .core_rst_n(core_rst_n),
    .dfe_clk(dfe_clk_pin),
    .dfe_rst_n(dfe_rst_n),
    .dfe_valid(dfe_valid),
    .dfe_data(dfe_data),
    .dfe_carrier(dfe_carrier),
    .dfe_phase(dfe_phase),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_last(soft_last),
    .lite_rst_n(lite_rst_n),
    .lite_clk_out(lite_clk_out),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULT BOOKKEEPING
  int failures = 0;
  string test_name = "";

  initial void'($value$plusargs("printed_failures=%d", printed_failures));

  function automatic void fail(string message);
    failures++;
    if (failures <= printed_failures) $display("BENCH FAIL: at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // TEST DATA
  // Lines that no file fills keep a set flag bit, so a short or missing file fails the run.
  logic [64:0] sample_memory [ALL_BURSTS * LINES_PER_BURST];
  logic [31:0] training_memory [ALL_BURSTS];
  logic [32:0] expected_memory [ALL_BURSTS * WORDS_PER_BURST];

  logic [32:0] sent_memory [INTERFERER_BURSTS * (WORDS_PER_BURST - 1)];

  function automatic logic [63:0] sample_of(int burst, int symbol, int phase);
    return sample_memory[burst * LINES_PER_BURST + 2 * symbol + phase][63:0];
  endfunction

  function automatic logic [31:0] expected_of(int burst, int word);
    return expected_memory[burst * WORDS_PER_BURST + word][31:0];
  endfunction

  function automatic logic [25:0] training_of(int burst);
    return training_memory[burst][25:0];
  endfunction

  task automatic load_test_data();
    string directory = "tests/cases/bursts";
    string corner_directory = "tests/cases/corners";
    int missing = 0;

    void'($value$plusargs("data=%s", directory));
    void'($value$plusargs("corners=%s", corner_directory));
    foreach (sample_memory[i]) sample_memory[i] = {1'b1, 64'h0};
    foreach (training_memory[i]) training_memory[i] = 32'hFFFF_FFFF;
    foreach (expected_memory[i]) expected_memory[i] = {1'b1, 32'h0};
    $readmemh({directory, "/samples.hex"}, sample_memory, 0, BURSTS * LINES_PER_BURST - 1);
    $readmemh({directory, "/training.hex"}, training_memory, 0, BURSTS - 1);
    $readmemh({directory, "/expected.hex"}, expected_memory, 0, BURSTS * WORDS_PER_BURST - 1);
    $readmemh({corner_directory, "/samples.hex"}, sample_memory, BURSTS * LINES_PER_BURST);
    $readmemh({corner_directory, "/training.hex"}, training_memory, BURSTS);
    $readmemh({corner_directory, "/expected.hex"}, expected_memory, BURSTS * WORDS_PER_BURST);

    foreach (sample_memory[i]) if (sample_memory[i][64] !== 1'b0) missing++;
    foreach (training_memory[i]) if (training_memory[i][31:26] !== 6'd0) missing++;
    foreach (expected_memory[i]) if (expected_memory[i][32] !== 1'b0) missing++;
    if (missing != 0) fail($sformatf("%0d lines missing or malformed in %s and %s", missing, directory, corner_directory));
  endtask

  // The interferer bursts take the place of library bursts 0 to 7, and their sent bits stand in
  // for the model's soft bits.
  task automatic load_interferer_data();
    string directory = "tests/cases/interferer";
    int lines = INTERFERER_BURSTS * LINES_PER_BURST;
    int missing = 0;

    void'($value$plusargs("interferer=%s", directory));
    for (int i = 0; i < lines; i++) sample_memory[i] = {1'b1, 64'h0};
    for (int i = 0; i < INTERFERER_BURSTS; i++) training_memory[i] = 32'hFFFF_FFFF;
    foreach (sent_memory[i]) sent_memory[i] = {1'b1, 32'h0};
    $readmemh({directory, "/samples.hex"}, sample_memory, 0, lines - 1);
    $readmemh({directory, "/training.hex"}, training_memory, 0, INTERFERER_BURSTS - 1);
    $readmemh({directory, "/sent.hex"}, sent_memory);

    for (int i = 0; i < lines; i++) if (sample_memory[i][64] !== 1'b0) missing++;
    for (int i = 0; i < INTERFERER_BURSTS; i++) if (training_memory[i][31:26] !== 6'd0) missing++;
    foreach (sent_memory[i]) if (sent_memory[i][32] !== 1'b0) missing++;
    if (missing != 0) fail($sformatf("%0d lines missing or malformed in %s", missing, directory));
  endtask

  // CLOCK GENERATION
  // Inputs change on falling edges and outputs are sampled on rising edges, so that clocks
  // which the DUT derives a delta later (lite_clk, gated clocks) see settled inputs.
  // The test_mode run keeps core_clk and dfe_clk running on the ports, which the block must
  // ignore, but stops the bench's own copies. Its shared drivers and monitors then follow
  // scan_clk alone, because they wait on scan_clk as well as on core_clk or dfe_clk. When the
  // run leaves test mode at its end, scan_clk stops low and the bench's copies follow the ports.
  function automatic bit scan_run();
    string name;
    return $value$plusargs("test=%s", name) && name == "test_mode";
  endfunction

  bit scan_timing = 1'b0;   // bench clocks stopped in favour of scan_clk

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk_pin = ~core_clk_pin;
      if (!scan_timing) core_clk = core_clk_pin;
    end
  end

  bit dfe_stopped = 1'b0;   // dfe_clk held low at the port from its next falling edge

  initial begin : dfe_clock
    #(DFE_FIRST_EDGE_NS);
    forever begin
      wait (!dfe_stopped);
      dfe_clk_pin = 1'b1;
      if (!scan_timing) dfe_clk = 1'b1;
      #(DFE_PERIOD_NS / 2.0);
      dfe_clk_pin = 1'b0;
      if (!scan_timing) dfe_clk = 1'b0;
      #(DFE_PERIOD_NS / 2.0);
    end
  end

  initial begin : scan_clock
    if (scan_run()) begin
      scan_timing = 1'b1;
      test_mode = 1'b1;
      forever begin
        #(SCAN_PERIOD_NS / 2.0);
        if (!scan_timing) break;
        scan_clk = ~scan_clk;
      end
    end
  end

  longint core_cycle = 0;
  longint lite_edges = 0;

  always @(posedge lite_clk_out) lite_edges++;

  // The divider output reaches the bench after the lite registers have already moved, so lite
  // edges are taken on the core_clk edges where the divider rises. In test mode every scan_clk
  // edge is a lite edge.
  function automatic bit lite_rises_now();
    return test_mode === 1'b1 || lite_clk_out === 1'b0 && (core_rst_n === 1'b1 || lite_rst_n === 1'b1);
  endfunction

  task automatic lite_edge();
    do @(posedge core_clk or posedge scan_clk); while (!lite_rises_now());
  endtask

  task automatic lite_drive_point();
    lite_edge();
    @(negedge core_clk or negedge scan_clk);
  endtask

  // RESET PULSES
  task automatic pulse_resets(bit [2:0] resets, real offset_ns);
    #(offset_ns);
    if (resets[0]) core_rst_n = 1'b0;
    if (resets[1]) dfe_rst_n = 1'b0;
    if (resets[2]) lite_rst_n = 1'b0;
    fork
      if (resets[0]) begin
        #(2.0 * DFE_PERIOD_NS);
        core_rst_n = 1'b1;
      end
      if (resets[1]) begin
        #(2.0 * DFE_PERIOD_NS);
        dfe_rst_n = 1'b1;
      end
      if (resets[2]) begin
        #(4.0 * core_period_ns);
        lite_rst_n = 1'b1;
      end
    join
  endtask

  // FRONT-END DRIVER
  sample_t front_queue[$];
  real reset_offsets[$];
  longint records_pushed = 0;
  longint records_sent = 0;

  function automatic sample_t idle_record();
    sample_t record;
    record.valid = 1'b0;
    record.carrier = '0;
    record.symbol = '0;
    record.phase = 1'b0;
    record.data = '0;
    record.source = -1;
    record.group = -1;
    record.last = 1'b0;
    record.reset_fall = '0;
    return record;
  endfunction

  // A record is taken at a rising edge, driven at the falling edge and sampled at the next rising
  // edge. Its resets fall at their offset from the first of these edges.
  int sample_cycles = 1;    // front-end cycles from one sample to the next

  initial begin : front_end_driver
    sample_t record;
    real offset;
    int hold = 0;
    forever begin
      @(posedge dfe_clk or posedge scan_clk);
      record = idle_record();
      if (hold > 0) begin
        hold--;
      end else if (front_queue.size() != 0) begin
        record = front_queue.pop_front();
        records_sent++;
        if (record.valid) hold = sample_cycles - 1;
      end
      if (record.reset_fall != 0) begin
        offset = reset_offsets.pop_front();
        fork
          pulse_resets(record.reset_fall, offset);
        join_none
      end
      @(negedge dfe_clk or negedge scan_clk);
      dfe_valid = record.valid;
      dfe_data = record.data;
      dfe_carrier = record.carrier;
      dfe_phase = {record.symbol, record.phase};
      dfe_source = record.source;
      dfe_group = record.group;
      dfe_last = record.last;
    end
  end

  function automatic void queue_record(sample_t record, real reset_offset_ns = 5.0);
    if (record.reset_fall != 0) reset_offsets.push_back(reset_offset_ns);
    front_queue.push_back(record);
    records_pushed++;
  endfunction

  function automatic sample_t make_sample(int carrier, int symbol, int phase, int source, int group, bit last = 1'b0);
    sample_t record = idle_record();
    record.valid = 1'b1;
    record.carrier = 4'(carrier);
    record.symbol = 8'(symbol);
    record.phase = phase[0];
    record.source = source;
    record.group = group;
    record.last = last;
    if (source >= 0 && symbol < WINDOW_SYMBOLS) record.data = sample_of(source, symbol, phase);
    else if (symbol > WINDOW_SYMBOLS) record.data = {$urandom, $urandom};
    return record;
  endfunction

  function automatic void queue_sample(int carrier, int symbol, int phase, int source, int group);
    queue_record(make_sample(carrier, symbol, phase, source, group));
  endfunction

  // Sample with falling resets
  function automatic void queue_reset_sample(int carrier, int symbol, int phase, int source,
                                             bit [2:0] resets, real offset_ns);
    sample_t record = make_sample(carrier, symbol, phase, source, -1);
    record.reset_fall = resets;
    queue_record(record, offset_ns);
  endfunction

  function automatic sample_t random_record();
    sample_t record = idle_record();
    record.valid = $urandom_range(3) != 0;
    record.carrier = 4'($urandom);
    record.symbol = 8'($urandom_range(200));
    record.phase = 1'($urandom);
    record.data = {$urandom, $urandom};
    return record;
  endfunction

  task automatic wait_records_sent(longint count);
    while (records_sent < count) @(posedge dfe_clk or posedge scan_clk);
  endtask

  task automatic wait_front_end_drained();
    while (records_sent < records_pushed) @(posedge dfe_clk or posedge scan_clk);
    repeat (4) @(posedge dfe_clk or posedge scan_clk);
  endtask

  // INGEST MODEL
  bit [15:0] model_timeslot = '0;
  bit model_armed = 1'b1;
  bit window_open [CARRIERS];
  bit window_pure [CARRIERS];
  bit break_pending [CARRIERS];
  int window_source [CARRIERS];
  int window_group [CARRIERS];
  bit [15:0] window_timeslot [CARRIERS];
  int next_symbol [CARRIERS];
  int next_phase [CARRIERS];
  realtime last_completion [CARRIERS];
  longint taken_edge [CARRIERS];   // front-end edge of the carrier's last sample taken
  longint dfe_edges = 0;
  int model_queued = 0;
  int model_dropped = 0;
  int discard_bound = 0;
  int front_settle = 2;
  bit model_paused = 1'b0;   // samples kept out of the model
  int completions = 0;

  // CARRIER register shadow
  logic [31:0] shadow_value [CARRIERS];
  realtime shadow_time [CARRIERS];
  bit shadow_pending [CARRIERS];

  expected_t expected_bursts[$];
  bit group_optional [MAX_GROUPS];
  int group_delivered [MAX_GROUPS];
  longint group_last_sample [MAX_GROUPS];
  longint group_done [MAX_GROUPS];

  initial begin
    foreach (window_open[c]) begin
      window_open[c] = 1'b0;
      window_pure[c] = 1'b0;
      break_pending[c] = 1'b0;
      window_source[c] = -1;
      window_group[c] = -1;
      window_timeslot[c] = '0;
      next_symbol[c] = 0;
      next_phase[c] = 0;
      last_completion[c] = -1.0e6;
      taken_edge[c] = -100;
      shadow_value[c] = '0;
      shadow_time[c] = -1.0e6;
      shadow_pending[c] = 1'b0;
    end
    foreach (group_optional[g]) begin
      group_optional[g] = 1'b0;
      group_delivered[g] = 0;
      group_last_sample[g] = -1;
      group_done[g] = -1;
    end
  end

  function automatic void model_clear_counters();
    model_queued = 0;
    model_dropped = 0;
    discard_bound = 0;
  endfunction

  function automatic void model_complete(int carrier);
    expected_t entry;
    int group = window_group[carrier];

    last_completion[carrier] = $realtime;
    if (shadow_pending[carrier] || $realtime - shadow_time[carrier] < WRITE_GUARD_NS)
      fail($sformatf("bench: carrier %0d completed a window within %0.0f ns of a register change", carrier, WRITE_GUARD_NS));
    if (shadow_value[carrier][31] !== 1'b1) return;

    model_queued++;
    if (!window_pure[carrier]) begin
      fail($sformatf("bench: carrier %0d completed a window of mixed data", carrier));
      return;
    end
    if (shadow_value[carrier][25:0] !== training_of(window_source[carrier])) begin
      fail($sformatf("bench: carrier %0d completed burst %0d under another training sequence", carrier, window_source[carrier]));
      return;
    end

    entry.carrier = 4'(carrier);
    entry.timeslot = window_timeslot[carrier];
    entry.burst = window_source[carrier];
    entry.group = group;
    entry.order = completions++;
    entry.optional = group >= 0 && group_optional[group];
    entry.received = 1'b0;
    entry.lost = 1'b0;
    expected_bursts.push_back(entry);
  endfunction

  function automatic void model_take(int carrier, int symbol, int phase, int source, int group);
    taken_edge[carrier] = dfe_edges;
    if (symbol >= 64 && symbol <= 127) begin
      model_armed = 1'b1;
    end else if (symbol <= 31 && model_armed) begin
      model_timeslot++;
      model_armed = 1'b0;
    end

    if (break_pending[carrier]) begin
      break_pending[carrier] = 1'b0;
      if (window_open[carrier]) begin
        window_open[carrier] = 1'b0;
        model_dropped++;
      end
    end

    if (symbol == 0 && phase == 0) begin
      if (window_open[carrier]) model_dropped++;
      window_open[carrier] = 1'b1;
      window_pure[carrier] = source >= 0;
      window_source[carrier] = source;
      window_group[carrier] = group;
      window_timeslot[carrier] = model_timeslot;
      next_symbol[carrier] = 0;
      next_phase[carrier] = 1;
    end else if (window_open[carrier]) begin
      if (symbol == next_symbol[carrier] && phase == next_phase[carrier]) begin
        if (source != window_source[carrier]) window_pure[carrier] = 1'b0;
        if (symbol == WINDOW_SYMBOLS - 1 && phase == 1) begin
          window_open[carrier] = 1'b0;
          model_complete(carrier);
        end else if (phase == 1) begin
          next_symbol[carrier] = symbol + 1;
          next_phase[carrier] = 0;
        end else begin
          next_phase[carrier] = 1;
        end
      end else begin
        window_open[carrier] = 1'b0;
        model_dropped++;
      end
    end
  endfunction

  // A sample is taken unless a reset is low at the edge or released within the last two edges
  always @(posedge dfe_clk or posedge scan_clk) begin
    dfe_edges++;
    if (dfe_valid === 1'b1 && dfe_last && dfe_group >= 0) group_last_sample[dfe_group] = core_cycle;
    if (dfe_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      front_settle = 2;
      if (dfe_valid === 1'b1) discard_bound++;
    end else if (front_settle != 0) begin
      front_settle--;
      if (dfe_valid === 1'b1) discard_bound++;
    end else if (dfe_valid === 1'b1 && !model_paused) begin
      model_take(int'(dfe_carrier), int'(dfe_phase[8:1]), int'(dfe_phase[0]), dfe_source, dfe_group);
    end
  end

  // SOFT-BIT MONITOR
  bit soft_judged = 1'b0;
  int soft_word = 0;
  int soft_current = -1;
  bit soft_waiting = 1'b0;
  logic soft_valid_seen = 1'b0;
  logic soft_valid_at_reset = 1'b0;
  logic [31:0] soft_held_data = '0;
  logic soft_held_last = 1'b0;
  bit check_order = 1'b0;
  int last_order = -1;
  int delivered = 0;
  int soft_words_seen = 0;
  bit judge_by_sent = 1'b0;    // soft bits judged by their hard decisions against sent_memory
  int sent_words_seen = 0;
  int sent_bit_errors = 0;
  int burst_bit_errors [INTERFERER_BURSTS];

  function automatic int find_expected(logic [3:0] carrier, logic [15:0] timeslot);
    foreach (expected_bursts[i])
      if (!expected_bursts[i].received && !expected_bursts[i].lost &&
          expected_bursts[i].carrier == carrier && expected_bursts[i].timeslot == timeslot)
        return i;
    return -1;
  endfunction

  function automatic bit soft_bit_legal(logic [7:0] value);
    logic [7:0] magnitude = value[7] ? -value : value;
    return magnitude[3:0] == 4'h8 && magnitude <= 8'd120;
  endfunction

  function automatic void end_of_burst();
    expected_t entry;
    if (soft_current < 0) return;
    expected_bursts[soft_current].received = 1'b1;
    entry = expected_bursts[soft_current];
    delivered++;
    if (check_order && entry.order < last_order)
      fail($sformatf("carrier %0d timeslot %0d left after a burst that completed later", entry.carrier, entry.timeslot));
    if (entry.order > last_order) last_order = entry.order;
    if (entry.group >= 0) begin
      group_delivered[entry.group]++;
      if (group_delivered[entry.group] == CARRIERS) group_done[entry.group] = core_cycle;
    end
  endfunction

  function automatic void take_soft_word(logic [31:0] word, logic last);
    expected_t entry;
    logic [31:0] expected_word;

    soft_words_seen++;
    if (soft_word == 0) begin
      soft_current = find_expected(word[3:0], word[23:8]);
      if (soft_current < 0) begin
        fail($sformatf("unexpected burst, header %08h (carrier %0d, timeslot %0d)", word, word[3:0], word[23:8]));
      end else begin
        entry = expected_bursts[soft_current];
        expected_word = judge_by_sent ? {word[31:24], 24'h0} : expected_of(entry.burst, 0);
        if (word[31:24] !== expected_word[31:24] || word[7:4] !== expected_word[7:4])
          fail($sformatf("carrier %0d timeslot %0d (burst %0d): header %08h, model %08h in bits 31:24 and 7:4",
                         entry.carrier, entry.timeslot, entry.burst, word, expected_word));
      end
      if (last === 1'b1) begin
        fail("soft_last set on a header word");
        soft_current = -1;
        return;
      end
      soft_word = 1;
      return;
    end

    for (int i = 0; i < 4; i++)
      if (!soft_bit_legal(word[8*i +: 8]))
        fail($sformatf("word %0d holds %02h, not a legal soft bit", soft_word, word[8*i +: 8]));
    if (soft_current >= 0 && judge_by_sent) begin
      entry = expected_bursts[soft_current];
      expected_word = sent_memory[entry.burst * (WORDS_PER_BURST - 1) + soft_word - 1][31:0];
      sent_words_seen++;
      for (int i = 0; i < 4; i++)
        if (word[8*i + 7] !== expected_word[8*i + 7]) begin
          sent_bit_errors++;
          burst_bit_errors[entry.burst]++;
        end
    end else if (soft_current >= 0) begin
      entry = expected_bursts[soft_current];
      expected_word = expected_of(entry.burst, soft_word);
      if (word !== expected_word)
        fail($sformatf("carrier %0d timeslot %0d (burst %0d) word %0d: %08h, model %08h",
                       entry.carrier, entry.timeslot, entry.burst, soft_word, word, expected_word));
    end
    if (last !== (soft_word == WORDS_PER_BURST - 1))
      fail($sformatf("soft_last is %0b on word %0d", last, soft_word));
    if (last === 1'b1 || soft_word == WORDS_PER_BURST - 1) begin
      end_of_burst();
      soft_current = -1;
      soft_word = 0;
    end else begin
      soft_word++;
    end
  endfunction

  function automatic void model_core_reset();
    model_timeslot = '0;
    model_armed = 1'b1;
    foreach (window_open[c]) begin
      window_open[c] = 1'b0;
      break_pending[c] = 1'b0;
    end
    model_clear_counters();
    foreach (expected_bursts[i])
      if (!expected_bursts[i].received) expected_bursts[i].lost = 1'b1;
    soft_word = 0;
    soft_current = -1;
    soft_waiting = 1'b0;
  endfunction

  always @(posedge core_clk or posedge scan_clk) begin
    core_cycle++;
    soft_valid_seen = soft_valid;
    if (core_rst_n !== 1'b1) begin
      if (soft_judged && soft_valid !== 1'b0) fail("soft_valid is not 0 during core reset");
      soft_waiting = 1'b0;
    end else if (soft_judged) begin
      if (soft_valid !== 1'b0 && soft_valid !== 1'b1) fail("soft_valid is unknown");
      if (soft_waiting && (soft_valid !== 1'b1 || soft_data !== soft_held_data || soft_last !== soft_held_last))
        fail("soft-bit word changed or withdrawn before it was taken");
      if (soft_valid === 1'b1 && soft_ready === 1'b1) take_soft_word(soft_data, soft_last);
      soft_waiting = soft_valid === 1'b1 && soft_ready !== 1'b1;
      soft_held_data = soft_data;
      soft_held_last = soft_last;
    end
  end

  always @(negedge core_rst_n) begin
    soft_judged = 1'b1;
    soft_valid_at_reset = soft_valid_seen;
    model_core_reset();
    discard_bound += IN_FLIGHT;
    #0.001;
    if (soft_valid !== 1'b0) fail("soft_valid did not fall with core_rst_n");
  end

  // A front-end reset leaves windows open. Only a carrier whose sample may still be in the FIFO
  // breaks its window at its next sample, and the bench takes such a sample as lost.
  always @(negedge dfe_rst_n) begin
    discard_bound += IN_FLIGHT;
    foreach (window_open[c])
      if (window_open[c] && dfe_edges - taken_edge[c] < FLIGHT_EDGES) break_pending[c] = 1'b1;
  end

  // SOFT_READY DRIVER
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_low_cycles = 0;

  always @(negedge core_clk or negedge scan_clk) begin
    case (ready_mode)
      READY_ALWAYS: soft_ready = 1'b1;
      READY_HOLD: soft_ready = 1'b0;
      default: begin
        if (ready_low_cycles > 0) begin
          ready_low_cycles--;
          soft_ready = 1'b0;
        end else if ($urandom_range(3999) == 0) begin
          ready_low_cycles = $urandom_range(4000, 1000);
          soft_ready = 1'b0;
        end else begin
          soft_ready = 1'($urandom);
        end
      end
    endcase
  end

  // AXI MASTER
  bit axi_locked = 1'b0;
  bit axi_judged = 1'b0;

  task automatic axi_acquire();
    while (axi_locked) @(negedge core_clk or negedge scan_clk);
    axi_locked = 1'b1;
  endtask

  function automatic void axi_release();
    axi_locked = 1'b0;
  endfunction

  function automatic int carrier_of(logic [11:0] address);
    if (address >= CARRIER_ADDRESS && address < CARRIER_ADDRESS + 12'(4 * CARRIERS) && address[1:0] == 2'b00)
      return int'((address - CARRIER_ADDRESS) >> 2);
    return -1;
  endfunction

  function automatic void note_write_start(logic [11:0] address);
    int carrier = carrier_of(address);
    if (carrier >= 0) shadow_pending[carrier] = 1'b1;
  endfunction

  function automatic void note_write_done(logic [11:0] address, logic [31:0] data, logic [1:0] response);
    int carrier = carrier_of(address);
    if (carrier >= 0) begin
      shadow_pending[carrier] = 1'b0;
      if (response == OKAY) begin
        shadow_value[carrier] = data & CARRIER_BITS;
        shadow_time[carrier] = $realtime;
        if ($realtime - last_completion[carrier] < WRITE_GUARD_NS)
          fail($sformatf("bench: CARRIER[%0d] written within %0.0f ns of a completion", carrier, WRITE_GUARD_NS));
      end
    end
    if (address == CONTROL_ADDRESS && data[0] && response == OKAY) model_clear_counters();
  endfunction

  // Both transfer tasks start at a falling core_clk edge that follows a lite edge, and end at one.
  // A lite reset abandons the transfer and leaves completed at 0.
  task automatic axi_write_locked(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response, output bit completed);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int cycles = 0;

    completed = 1'b0;
    response = 2'bxx;
    note_write_start(address);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    while (!(address_done && data_done) && lite_rst_n === 1'b1 && cycles <= AXI_TIMEOUT) begin
      lite_edge();
      cycles++;
      if (lite_rst_n !== 1'b1) break;
      if (axi_bvalid === 1'b1) fail($sformatf("bvalid before the write to %03h was accepted", address));
      if (axi_awready === 1'b1) address_done = 1'b1;
      if (axi_wready === 1'b1) data_done = 1'b1;
      @(negedge core_clk or negedge scan_clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    if (cycles > AXI_TIMEOUT) fail($sformatf("write to %03h not accepted", address));

    cycles = 0;
    while (address_done && data_done && !completed && lite_rst_n === 1'b1 && cycles <= AXI_TIMEOUT) begin
      lite_edge();
      cycles++;
      if (lite_rst_n === 1'b1 && axi_bvalid === 1'b1) begin
        response = axi_bresp;
        completed = 1'b1;
        note_write_done(address, data, response);
      end
      @(negedge core_clk or negedge scan_clk);
    end
    if (cycles > AXI_TIMEOUT) fail($sformatf("no write response from %03h", address));

    if (!completed) @(negedge core_clk or negedge scan_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read_locked(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output bit completed);
    bit address_done = 1'b0;
    int cycles = 0;

    completed = 1'b0;
    data = 'x;
    response = 2'bxx;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    while (!address_done && lite_rst_n === 1'b1 && cycles <= AXI_TIMEOUT) begin
      lite_edge();
      cycles++;
      if (lite_rst_n !== 1'b1) break;
      if (axi_rvalid === 1'b1) fail($sformatf("rvalid before the read of %03h was accepted", address));
      if (axi_arready === 1'b1) address_done = 1'b1;
      @(negedge core_clk or negedge scan_clk);
      if (address_done) axi_arvalid = 1'b0;
    end
    if (cycles > AXI_TIMEOUT) fail($sformatf("read of %03h not accepted", address));

    cycles = 0;
    while (address_done && !completed && lite_rst_n === 1'b1 && cycles <= AXI_TIMEOUT) begin
      lite_edge();
      cycles++;
      if (lite_rst_n === 1'b1 && axi_rvalid === 1'b1) begin
        data = axi_rdata;
        response = axi_rresp;
        completed = 1'b1;
      end
      @(negedge core_clk or negedge scan_clk);
    end
    if (cycles > AXI_TIMEOUT) fail($sformatf("no read data from %03h", address));

    if (!completed) @(negedge core_clk or negedge scan_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // Ordinary transfers all run in this one process, because Verilator copies a timed task into
  // each of its callers.
  transfer_t transfer_queue[$];
  int transfers_issued = 0;
  int transfers_done = 0;
  logic [31:0] transfer_data [256];
  logic [1:0] transfer_response [256];

  initial begin : axi_server
    transfer_t transfer;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    forever begin
      lite_drive_point();
      if (transfer_queue.size() != 0 && !axi_locked) begin
        transfer = transfer_queue.pop_front();
        axi_locked = 1'b1;
        data = '0;
        if (transfer.write) axi_write_locked(transfer.address, transfer.data, transfer.strobe, response, completed);
        else axi_read_locked(transfer.address, data, response, completed);
        if (!completed) fail($sformatf("%s of %03h did not complete", transfer.write ? "write" : "read", transfer.address));
        transfer_data[transfers_done % 256] = data;
        transfer_response[transfers_done % 256] = response;
        transfers_done++;
        axi_locked = 1'b0;
      end
    end
  end

  task automatic axi_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic [1:0] response);
    int ticket = transfers_issued++;
    transfer_queue.push_back('{write, address, data, strobe});
    while (transfers_done <= ticket) #1;
    read_data = transfer_data[ticket % 256];
    response = transfer_response[ticket % 256];
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response, input logic [3:0] strobe = 4'hF);
    logic [31:0] ignored;
    axi_transfer(1'b1, address, data, strobe, ignored, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_transfer(1'b0, address, '0, 4'h0, data, response);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) fail($sformatf("write to %03h answered %0d", address, response));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what,
                                logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response) fail($sformatf("read of %s answered %0d, expected %0d", what, response, expected_response));
    if (data !== expected) fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
  endtask

  // AXI MONITOR
  bit write_response_waiting = 1'b0;
  bit read_response_waiting = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [31:0] held_rdata = '0;
  logic [1:0] held_rresp = '0;

  always @(posedge core_clk or posedge scan_clk) begin
    if (lite_rises_now()) begin
      if (lite_rst_n !== 1'b1) begin
        if (axi_judged && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
          fail($sformatf("AXI outputs not 0 during lite reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
        write_response_waiting = 1'b0;
        read_response_waiting = 1'b0;
      end else if (axi_judged) begin
        if (write_response_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp))
          fail("write response withdrawn or changed before it was taken");
        if (read_response_waiting && (axi_rvalid !== 1'b1 || axi_rdata !== held_rdata || axi_rresp !== held_rresp))
          fail("read response withdrawn or changed before it was taken");
        write_response_waiting = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
        read_response_waiting = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
        held_bresp = axi_bresp;
        held_rdata = axi_rdata;
        held_rresp = axi_rresp;
      end
    end
  end

  always @(negedge lite_rst_n) begin
    axi_judged = 1'b1;
    foreach (shadow_value[c]) begin
      shadow_value[c] = '0;
      shadow_time[c] = $realtime;
      shadow_pending[c] = 1'b0;
    end
    #0.001;
    if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      fail($sformatf("AXI outputs did not fall with lite_rst_n (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  end

  // REGISTER ACCESS
  bit [15:0] enabled_carriers = '1;
  bit auto_training = 1'b1;
  int burst_override [CARRIERS];
  int slot_burst [CARRIERS];
  fault_t fault_kind [CARRIERS];
  int fault_symbol [CARRIERS];
  int next_group = 0;

  initial begin
    foreach (burst_override[c]) begin
      burst_override[c] = -1;
      slot_burst[c] = c;
      fault_kind[c] = NO_FAULT;
      fault_symbol[c] = 0;
    end
  end

  function automatic logic [31:0] carrier_value(int carrier, int burst);
    return (enabled_carriers[carrier] ? CARRIER_ENABLE : 32'h0) | 32'(training_of(burst));
  endfunction

  // Training sequence updates
  task automatic update_training(bit [15:0] carriers);
    for (int c = 0; c < CARRIERS; c++)
      if (carriers[c] && shadow_value[c] !== carrier_value(c, slot_burst[c]))
        write_register(carrier_address(c), carrier_value(c, slot_burst[c]));
  endtask

  task automatic check_counters(int overruns = 0);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(BURSTS_QUEUED_ADDRESS, data, response);
    if (data !== 32'(model_queued[15:0])) fail($sformatf("BURSTS_QUEUED is %0d, expected %0d", data, model_queued));
    axi_read(WINDOWS_DROPPED_ADDRESS, data, response);
    if (data !== 32'(model_dropped[15:0])) fail($sformatf("WINDOWS_DROPPED is %0d, expected %0d", data, model_dropped));
    axi_read(OVERRUNS_ADDRESS, data, response);
    if (data !== 32'(overruns)) fail($sformatf("OVERRUNS is %0d, expected %0d", data, overruns));
    axi_read(SAMPLES_DISCARDED_ADDRESS, data, response);
    if (data > 32'(discard_bound))
      fail($sformatf("SAMPLES_DISCARDED is %0d, but only %0d samples met a reset", data, discard_bound));
  endtask

  task automatic check_reset_values();
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL");
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS");
    check_register(BURSTS_QUEUED_ADDRESS, 32'h0, "BURSTS_QUEUED");
    check_register(WINDOWS_DROPPED_ADDRESS, 32'h0, "WINDOWS_DROPPED");
    check_register(OVERRUNS_ADDRESS, 32'h0, "OVERRUNS");
    for (int c = 0; c < CARRIERS; c++) check_register(carrier_address(c), 32'h0, $sformatf("CARRIER[%0d]", c));
  endtask

  // FRONT-END SEQUENCER
  function automatic int open_group(bit [15:0] carriers);
    int group = next_group++;
    for (int c = 0; c < CARRIERS; c++)
      if (carriers[c]) slot_burst[c] = burst_override[c] >= 0 ? burst_override[c] : burst_of(group, c);
    return group;
  endfunction

  function automatic void clear_faults();
    foreach (fault_kind[c]) fault_kind[c] = NO_FAULT;
  endfunction

  function automatic int highest_carrier(bit [15:0] carriers);
    for (int c = CARRIERS - 1; c >= 0; c--) if (carriers[c]) return c;
    return -1;
  endfunction

  span_t span_queue[$];
  int spans_issued = 0;
  int spans_done = 0;

  task automatic push_sample(int carrier, int symbol, int phase, int source, int group, bit last = 1'b0);
    while (front_queue.size() >= QUEUE_DEPTH) @(posedge dfe_clk or posedge scan_clk);
    queue_record(make_sample(carrier, symbol, phase, source, group, last));
  endtask

  // Symbol spans
  task automatic generate_span(span_t span);
    longint first_record = records_pushed;
    bit training_done = !auto_training || span.first != 0;
    int top = highest_carrier(span.carriers);

    for (int n = span.first; n <= span.last; n++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        int source;
        bit skip_first;
        bit skip_second;
        bit last;
        if (!span.carriers[c]) continue;
        source = n < WINDOW_SYMBOLS ? slot_burst[c] : -1;
        skip_first = (fault_kind[c] == MISSING_SYMBOL && fault_symbol[c] == n) ||
                     (fault_kind[c] == SKIP_OPENING && n == 0);
        skip_second = (fault_kind[c] == MISSING_SYMBOL || fault_kind[c] == MISSING_SAMPLE) && fault_symbol[c] == n;
        last = span.timeslot_end && n == span.last && c == top;
        if (!skip_first) push_sample(c, n, 0, source, span.group);
        if (fault_kind[c] == REPEATED_TAG && fault_symbol[c] == n) push_sample(c, n, 0, source, span.group);
        if (!skip_second) push_sample(c, n, 1, source, span.group, last);
        if (fault_kind[c] == BAD_SYMBOL && fault_symbol[c] == n) push_sample(c, 200, 0, -1, span.group);
      end

      // Training changes for a timeslot go in once the last window of the one before is well past
      if (!training_done && (records_pushed - first_record >= 64 || n == span.last)) begin
        wait_records_sent(first_record + 1);
        #(WRITE_GUARD_NS + 100.0);
        update_training(span.carriers);
        training_done = 1'b1;
      end
    end
  endtask

  initial begin : sequencer
    span_t span;
    forever begin
      @(posedge dfe_clk or posedge scan_clk);
      if (span_queue.size() != 0) begin
        span = span_queue.pop_front();
        generate_span(span);
        spans_done++;
      end
    end
  end

  task automatic send_symbols(int group, bit [15:0] carriers, int first, int last, bit timeslot_end);
    int ticket = spans_issued++;
    span_queue.push_back('{group, carriers, first, last, timeslot_end});
    while (spans_done <= ticket) @(posedge dfe_clk or posedge scan_clk);
  endtask

  task automatic send_timeslot(int length, bit [15:0] carriers, output int group);
    group = open_group(carriers);
    send_symbols(group, carriers, 0, length - 1, 1'b1);
    clear_faults();
  endtask

  task automatic wait_delivered(real timeout_ns);
    realtime limit = $realtime + timeout_ns;
    bit outstanding;
    do begin
      outstanding = 1'b0;
      foreach (expected_bursts[i])
        if (!expected_bursts[i].received && !expected_bursts[i].lost && !expected_bursts[i].optional)
          outstanding = 1'b1;
      if (!outstanding) break;
      #100;
    end while ($realtime < limit);
    if (outstanding) fail($sformatf("bursts still missing after %0.0f ns", timeout_ns));
    #200;
  endtask

  task automatic wait_lite_ready();
    while (lite_rst_n !== 1'b1) #1;
    repeat (3) lite_edge();
  endtask

  // RUN START AND END
  real watchdog_ns = 500000.0;

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic start_run(real limit_ns);
    watchdog_ns = $realtime + limit_ns;
    #0.1;
    core_rst_n = 1'b0;
    dfe_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    #(3.0 * DFE_PERIOD_NS);
    core_rst_n = 1'b1;
    dfe_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (3) @(posedge dfe_clk or posedge scan_clk);
    wait_lite_ready();
  endtask

  task automatic finish_run();
    int missing = 0;
    foreach (expected_bursts[i]) begin
      if (!expected_bursts[i].received && !expected_bursts[i].lost && !expected_bursts[i].optional) begin
        missing++;
        if (missing <= 8)
          fail($sformatf("carrier %0d timeslot %0d (burst %0d) never arrived",
                         expected_bursts[i].carrier, expected_bursts[i].timeslot, expected_bursts[i].burst));
      end
    end
    note($sformatf("%s: %0d bursts delivered, %0d soft-bit words checked", test_name, delivered, soft_words_seen));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s, %0d errors", test_name, failures);
    $finish;
  endtask

  // RUN: WORKLOAD
  bit status_polling = 1'b0;
  realtime full_load_start = -1.0;
  realtime full_load_end = -1.0;
  bit full_load_over = 1'b0;

  // Full-load window
  task automatic poll_status();
    logic [31:0] data;
    logic [1:0] response;
    while (status_polling) begin
      axi_read(STATUS_ADDRESS, data, response);
      if (data[3:0] == 4'hF && !full_load_over) begin
        if (full_load_start < 0) full_load_start = $realtime;
        full_load_end = $realtime;
      end else if (data[3:0] == 4'h0 && full_load_start >= 0) begin
        full_load_over = 1'b1;
      end
    end
  endtask

  task automatic run_workload();
    int groups [2];
    longint cycles;
    longint worst = 0;

    start_run(400000.0);
    update_training('1);
    status_polling = 1'b1;
    fork
      poll_status();
    join_none

    send_timeslot(157, '1, groups[0]);
    send_timeslot(156, '1, groups[1]);
    wait_front_end_drained();
    wait_delivered(120000.0);
    status_polling = 1'b0;
    #100;

    foreach (groups[i]) begin
      if (group_done[groups[i]] < 0 || group_last_sample[groups[i]] < 0) fail($sformatf("timeslot %0d not measured", groups[i]));
      cycles = group_done[groups[i]] - group_last_sample[groups[i]];
      note($sformatf("timeslot %0d: %0d core cycles from its last sample to its 16th burst", groups[i], cycles));
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE timeslot_cycles %0d", worst);

    if (full_load_start < 0 || full_load_end <= full_load_start) fail("STATUS never showed all four partitions busy");
    $display("FIGURE full_load_start_ns %0d", longint'(full_load_start));
    $display("FIGURE full_load_end_ns %0d", longint'(full_load_end));

    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS after the workload");
  endtask

  // RUN: IDLE
  task automatic run_idle();
    int group;
    longint start;

    start_run(200000.0);
    enabled_carriers = '0;
    update_training('1);
    start = records_pushed;
    fork
      begin
        wait_records_sent(start + 600);
        $display("FIGURE idle_start_ns %0d", longint'($realtime));
        #25000;
        $display("FIGURE idle_end_ns %0d", longint'($realtime));
      end
    join_none
    send_timeslot(157, '1, group);
    wait_front_end_drained();
    #3000;

    if (soft_words_seen != 0) fail($sformatf("%0d soft-bit words came out with every carrier disabled", soft_words_seen));
    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS with every carrier disabled");
  endtask

  // RUN: CORE RESET ALONE
  longint reset_record = -1;

  task automatic run_reset_core();
    int group;
    int busy_group = -1;
    int busy_bursts = 0;
    int after_reset = 0;
    realtime completed_at;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    longint edges;

    start_run(250000.0);
    update_training(16'h001F);
    ready_mode = READY_HOLD;

    // Results held on the port until the reset. Carrier 4 offers (0, 0) in the reset's first
    // cycle and goes on from (0, 1), which gives a burst only if that sample was taken.
    fork
      begin
        send_timeslot(157, 16'h000F, group);
        group = open_group(16'h000F);
        send_symbols(group, 16'h000F, 0, 99, 1'b0);
        reset_record = records_pushed;
        queue_reset_sample(4, 0, 0, slot_burst[4], CORE_RESET, 5.0);
        queue_sample(0, 100, 0, slot_burst[0], group);
        queue_sample(0, 100, 1, slot_burst[0], group);
        queue_sample(1, 100, 0, slot_burst[1], group);
        fault_kind[4] = SKIP_OPENING;
        send_timeslot(156, 16'h001F, group);
      end
    join_none

    // Read in flight across the reset
    while (reset_record < 0) #100;
    wait_records_sent(reset_record - 4);
    axi_acquire();
    lite_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr = carrier_address(2);
    axi_rready = 1'b0;
    do lite_edge(); while (axi_arready !== 1'b1);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    while (core_rst_n !== 1'b0) #0.1;
    edges = lite_edges;
    if (soft_valid_at_reset !== 1'b1) fail("bench: no result was waiting on the soft-bit port when core_rst_n fell");
    #10;
    @(negedge core_clk);
    axi_rready = 1'b1;
    do lite_edge(); while (axi_rvalid !== 1'b1);
    if (axi_rdata !== shadow_value[2] || axi_rresp !== OKAY)
      fail($sformatf("read in flight across core reset returned %08h/%0d, expected %08h", axi_rdata, axi_rresp, shadow_value[2]));
    @(negedge core_clk);
    axi_rready = 1'b0;

    // Whole read during the reset
    axi_read_locked(carrier_address(3), data, response, completed);
    if (!completed || data !== shadow_value[3] || response !== OKAY)
      fail($sformatf("read during core reset returned %08h/%0d, expected %08h", data, response, shadow_value[3]));
    if (core_rst_n !== 1'b0) fail("bench: the reads did not fit inside the core reset");
    axi_release();
    while (core_rst_n !== 1'b1) #1;
    if (lite_edges - edges < 10) fail($sformatf("lite_clk_out gave %0d edges during core reset", lite_edges - edges));
    ready_mode = READY_ALWAYS;

    wait_front_end_drained();
    wait_delivered(40000.0);
    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS after core reset");

    // Second reset at symbol 25 of the next timeslot, about 3.3 us after four bursts completed.
    // Their results are at least 5 us away even at six branch-metric units.
    reset_record = -1;
    fork
      begin
        send_timeslot(156, 16'h000F, busy_group);
        group = open_group(16'h000F);
        send_symbols(group, 16'h000F, 0, 24, 1'b0);
        reset_record = records_pushed;
        queue_reset_sample(0, 25, 0, slot_burst[0], CORE_RESET, 5.0);
        queue_sample(0, 25, 1, slot_burst[0], group);
        queue_sample(1, 25, 0, slot_burst[1], group);
        queue_sample(1, 25, 1, slot_burst[1], group);
        send_symbols(group, 16'h000F, 26, 155, 1'b1);
        send_timeslot(156, 16'h000F, group);
      end
    join_none

    // Partitions still at work
    while (reset_record < 0) #100;
    wait_records_sent(reset_record - 40);
    axi_read(STATUS_ADDRESS, data, response);
    if (data[3:0] !== 4'hF || data[12:8] !== 5'd0)
      fail($sformatf("STATUS %08h before the second core reset, expected four busy partitions and no queue", data));
    while (core_rst_n !== 1'b0) #0.1;
    completed_at = 0.0;
    for (int c = 0; c < 4; c++) if (last_completion[c] > completed_at) completed_at = last_completion[c];
    note($sformatf("second core reset %0.0f ns after the last completion", $realtime - completed_at));
    if ($realtime - completed_at < 2000.0 || $realtime - completed_at > 5000.0)
      fail($sformatf("bench: second core reset %0.0f ns after the last completion", $realtime - completed_at));
    if (soft_valid_at_reset !== 1'b0) fail("bench: a result was on the soft-bit port at the second core reset");
    foreach (expected_bursts[i]) begin
      if (expected_bursts[i].group != busy_group) continue;
      busy_bursts++;
      if (expected_bursts[i].received)
        fail($sformatf("bench: carrier %0d left its partition before the second core reset", expected_bursts[i].carrier));
    end
    if (busy_bursts != 4) fail($sformatf("bench: %0d bursts in the partitions at the second core reset, expected 4", busy_bursts));

    // Bursts after the reset
    wait_front_end_drained();
    wait_delivered(40000.0);
    foreach (expected_bursts[i]) if (expected_bursts[i].group == group) after_reset++;
    if (after_reset != 4) fail($sformatf("bench: %0d bursts completed after the second core reset, expected 4", after_reset));
    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS after the second core reset");
  endtask

  // RUN: FRONT-END RESET ALONE
  task automatic run_reset_dfe();
    int group;

    start_run(200000.0);
    update_training(16'h003F);

    // Reset with bursts pending and carrier 4 offering (0, 0) in its first cycle. Carrier 5 then
    // goes on with the very next tags, which must still find its window broken.
    send_timeslot(157, 16'h000F, group);
    group = open_group(16'h002F);
    send_symbols(group, 16'h002F, 0, 5, 1'b0);
    queue_reset_sample(4, 0, 0, slot_burst[4], DFE_RESET, 5.0);
    queue_sample(0, 6, 0, slot_burst[0], group);
    queue_sample(0, 6, 1, slot_burst[0], group);
    queue_sample(1, 6, 0, slot_burst[1], group);
    fault_kind[4] = SKIP_OPENING;
    send_timeslot(156, 16'h001F, group);
    queue_sample(5, 6, 0, slot_burst[5], -1);
    queue_sample(5, 6, 1, slot_burst[5], -1);

    wait_front_end_drained();
    wait_delivered(40000.0);
    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS after front-end reset");
  endtask

  // RUN: LITE RESET ALONE
  task automatic run_reset_lite();
    int group;
    longint second_start = 0;
    logic [1:0] response;
    bit completed;

    start_run(200000.0);
    auto_training = 1'b0;
    update_training(16'h000F);

    fork
      begin
        send_timeslot(157, 16'h000F, group);
        second_start = records_pushed;
        send_timeslot(156, 16'h000F, group);
      end
    join_none

    // Reset with bursts pending and read data waiting
    while (second_start == 0) #100;
    wait_records_sent(second_start + 24);
    axi_acquire();
    lite_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr = carrier_address(1);
    axi_rready = 1'b0;
    do lite_edge(); while (axi_arready !== 1'b1);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    do lite_edge(); while (axi_rvalid !== 1'b1);
    @(negedge core_clk);
    fork
      pulse_resets(LITE_RESET, 0.25 * core_period_ns);
    join_none
    while (lite_rst_n !== 1'b0) #0.1;
    while (lite_rst_n !== 1'b1) #0.1;
    repeat (3) lite_edge();

    // Offers in the first reset cycle, with the slave idle
    @(negedge core_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = carrier_address(0);
    axi_wvalid = 1'b1;
    axi_wdata = 32'h8000_0001;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = carrier_address(2);
    fork
      pulse_resets(LITE_RESET, 0.25 * core_period_ns);
    join_none
    lite_edge();
    if (lite_rst_n !== 1'b0) fail("bench: lite reset missed the first cycle");
    if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
      fail($sformatf("AXI accepted a transfer in the first cycle of lite reset (awready %b wready %b arready %b)",
                     axi_awready, axi_wready, axi_arready));
    @(negedge core_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    while (lite_rst_n !== 1'b1) #0.1;

    // Offer in the first cycle after release
    repeat (2) lite_edge();
    @(negedge core_clk);
    axi_write_locked(carrier_address(0), carrier_value(0, slot_burst[0]), 4'hF, response, completed);
    if (!completed || response !== OKAY) fail("first write after lite reset was not served");
    axi_release();
    check_register(carrier_address(0), carrier_value(0, slot_burst[0]), "CARRIER[0] after lite reset");
    check_register(carrier_address(1), 32'h0, "CARRIER[1] after lite reset");
    check_register(carrier_address(3), 32'h0, "CARRIER[3] after lite reset");

    // Carrier 3 left disabled
    enabled_carriers = 16'h0007;
    update_training(16'h0006);

    wait_records_sent(records_pushed);
    wait_front_end_drained();
    wait_delivered(40000.0);
    check_counters();
  endtask

  // RUN: ALL RESETS FROM A RANDOM START
  bit axi_random = 1'b0;

  always @(negedge core_clk) begin
    if (axi_random) begin
      axi_awvalid = 1'($urandom);
      axi_awaddr = 12'($urandom) & 12'h13C;
      axi_wvalid = 1'($urandom);
      axi_wdata = $urandom;
      axi_wstrb = 4'($urandom);
      axi_bready = 1'($urandom);
      axi_arvalid = 1'($urandom);
      axi_araddr = 12'($urandom) & 12'h13C;
      axi_rready = 1'($urandom);
    end
  end

  task automatic run_reset_all();
    int group;
    int random_records;
    sample_t record;

    watchdog_ns = 200000.0;
    ready_mode = READY_RANDOM;
    axi_random = 1'b1;
    random_records = 100 + $urandom_range(60);
    for (int i = 0; i < random_records; i++) queue_record(random_record());
    record = random_record();
    record.reset_fall = CORE_RESET | DFE_RESET | LITE_RESET;
    queue_record(record, 0.2 + (DFE_PERIOD_NS - 0.4) * ($urandom_range(1000) / 1000.0));
    for (int i = 0; i < 3; i++) queue_record(random_record());

    while (lite_rst_n !== 1'b0) #0.1;
    axi_random = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    while (core_rst_n !== 1'b1 || dfe_rst_n !== 1'b1) #0.1;
    wait_lite_ready();
    check_reset_values();
    check_counters();

    send_timeslot(157, 16'h000F, group);
    send_timeslot(156, 16'h000F, group);
    wait_front_end_drained();
    wait_delivered(40000.0);
    check_counters();
  endtask

  // RUN: RESET SWEEP OVER A FIFO TRANSFER
  bit [2:0] sweep_resets [2] = '{CORE_RESET, DFE_RESET};

  // Before a core reset the sample in flight is a probe carrier's (0, 0), and the probe's later
  // tags count a broken window only if a stale sample reopened it. Before a front-end reset the
  // probe opens its window early instead, because a sample in flight may be lost.
  task automatic run_reset_sweep();
    int group;
    int iteration = 0;

    start_run(600000.0);
    for (int c = 0; c < CARRIERS; c++) begin
      burst_override[c] = c;
      slot_burst[c] = c;
    end
    update_training('1);

    foreach (sweep_resets[kind]) begin
      for (int step = 0; step < 15; step++) begin
        int carrier = iteration % CARRIERS;
        int probe = (carrier + CARRIERS / 2) % CARRIERS;
        bit [15:0] mask = 16'(1) << carrier;
        bit core = sweep_resets[kind] == CORE_RESET;
        if (core) begin
          wait_front_end_drained();
          wait_delivered(20000.0);
          check_counters();
        end
        group = open_group(mask);
        if (!core) begin
          queue_sample(probe, 0, 0, probe, group);
          queue_sample(probe, 0, 1, probe, group);
        end
        send_symbols(group, mask, 0, 3, 1'b0);
        if (core) queue_sample(probe, 0, 0, probe, group);
        queue_reset_sample(carrier, 4, 0, carrier, sweep_resets[kind], (step + 0.3) * core_period_ns);
        queue_sample(carrier, 4, 1, carrier, group);
        queue_sample(carrier, 5, 0, carrier, group);
        queue_sample(carrier, 5, 1, carrier, group);
        queue_sample(carrier, 0, 0, carrier, group);
        queue_sample(carrier, 0, 1, carrier, group);
        if (core) queue_sample(probe, 0, 1, probe, group);
        queue_sample(probe, 1, 0, probe, group);
        queue_sample(probe, 7, 0, probe, group);
        send_symbols(group, mask, 1, WINDOW_SYMBOLS - 1, 1'b1);
        iteration++;
      end
    end
    wait_front_end_drained();
    wait_delivered(20000.0);
    check_counters();
  endtask

  // RUN: REGISTERS
  // The read must be answered after the write and see its effect: the written value on the same
  // address, or the cleared counts after a write of 1 to CONTROL.
  task automatic check_same_cycle_write_read(logic [11:0] address, logic [31:0] value,
                                             logic [11:0] read_address, logic [31:0] expected);
    int cycle = 0;
    int write_cycle = -1;
    int read_cycle = -1;

    axi_acquire();
    lite_drive_point();
    note_write_start(address);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr = read_address;
    axi_rready = 1'b1;
    while ((write_cycle < 0 || read_cycle < 0) && cycle < AXI_TIMEOUT) begin
      bit address_done = axi_awvalid && axi_awready === 1'b1;
      bit data_done;
      bit read_accepted;
      lite_edge();
      cycle++;
      address_done = axi_awvalid && axi_awready === 1'b1;
      data_done = axi_wvalid && axi_wready === 1'b1;
      read_accepted = axi_arvalid && axi_arready === 1'b1;
      if (write_cycle < 0 && axi_bvalid === 1'b1) begin
        write_cycle = cycle;
        if (axi_bresp !== OKAY) fail("write presented with a read answered with an error");
        note_write_done(address, value, axi_bresp);
      end
      if (read_cycle < 0 && axi_rvalid === 1'b1) begin
        read_cycle = cycle;
        if (axi_rdata !== expected || axi_rresp !== OKAY)
          fail($sformatf("read of %03h presented with a write of %08h to %03h returned %08h/%0d, expected %08h",
                         read_address, value, address, axi_rdata, axi_rresp, expected));
      end
      @(negedge core_clk or negedge scan_clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      if (read_accepted) axi_arvalid = 1'b0;
      if (write_cycle >= 0) axi_bready = 1'b0;
      if (read_cycle >= 0) axi_rready = 1'b0;
    end
    if (write_cycle < 0 || read_cycle < 0) fail("write and read presented together did not both complete");
    else if (read_cycle <= write_cycle)
      fail($sformatf("read of %03h presented with a write to %03h: rvalid in lite cycle %0d, bvalid in cycle %0d",
                     read_address, address, read_cycle, write_cycle));
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_release();
  endtask

  // One burst on carrier 0, seven broken windows on carrier 9 and three samples sent into a
  // front-end reset. Everything has settled on return, so that no event falls into a clear.
  task automatic raise_counters();
    int group = open_group(16'h0001);

    update_training(16'h0001);
    send_symbols(group, 16'h0001, 0, WINDOW_SYMBOLS - 1, 1'b1);
    for (int i = 0; i < 8; i++) queue_record(make_sample(9, 0, 0, -1, -1));
    queue_idle(4);
    queue_reset_sample(9, 0, 0, -1, DFE_RESET, 5.0);
    queue_record(make_sample(9, 0, 0, -1, -1));
    queue_record(make_sample(9, 0, 0, -1, -1));
    queue_idle(6);
    queue_record(make_sample(9, 0, 0, -1, -1));
    wait_front_end_drained();
    wait_delivered(40000.0);
    check_counters();
  endtask

  task automatic check_clear_with_read(logic [11:0] address, string name);
    logic [31:0] count;
    logic [1:0] response;

    axi_read(address, count, response);
    note($sformatf("%s is %0d before the clear", name, count));
    if (count == 0) fail($sformatf("bench: %s is 0 before the clear", name));
    check_same_cycle_write_read(CONTROL_ADDRESS, 32'h1, address, 32'h0);
    check_counters();
  endtask

  function automatic logic [31:0] register_pattern(int carrier);
    return {carrier[0], 5'b10101, 26'(32'h2A5_A5A5 * (carrier + 1))};
  endfunction

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] unmapped [12] = '{12'h008, 12'h00C, 12'h020, 12'h0FC, 12'h140, 12'h200, 12'h800, 12'hFFC,
                                   12'h002, 12'h017, 12'h101, 12'h13E};
    logic [11:0] read_only [5] = '{STATUS_ADDRESS, BURSTS_QUEUED_ADDRESS, WINDOWS_DROPPED_ADDRESS,
                                   OVERRUNS_ADDRESS, SAMPLES_DISCARDED_ADDRESS};
    logic [31:0] same_cycle_values [2] = '{32'h8155_AA33, 32'h02AA_55CC};
    int group;
    int polls = 0;
    bit sending = 1'b0;
    logic [11:0] clear_counters [3] = '{BURSTS_QUEUED_ADDRESS, WINDOWS_DROPPED_ADDRESS, SAMPLES_DISCARDED_ADDRESS};
    string clear_names [3] = '{"BURSTS_QUEUED", "WINDOWS_DROPPED", "SAMPLES_DISCARDED"};

    start_run(300000.0);
    check_reset_values();

    // CARRIER registers, all bits
    for (int c = 0; c < CARRIERS; c++) begin
      write_register(carrier_address(c), 32'hFFFF_FFFF);
      check_register(carrier_address(c), CARRIER_BITS, $sformatf("CARRIER[%0d] after all ones", c));
    end
    for (int c = 0; c < CARRIERS; c++) write_register(carrier_address(c), register_pattern(c));
    for (int c = 0; c < CARRIERS; c++)
      check_register(carrier_address(c), register_pattern(c) & CARRIER_BITS, $sformatf("CARRIER[%0d]", c));

    // Partial strobe
    axi_write(carrier_address(7), 32'h8123_4567, response, 4'b0001);
    if (response !== OKAY) fail("write with a partial strobe answered with an error");
    check_register(carrier_address(7), 32'h8123_4567, "CARRIER[7] after a partial strobe");

    // Unmapped, unaligned and read-only addresses
    foreach (unmapped[i]) begin
      check_register(unmapped[i], 32'h0, $sformatf("unmapped %03h", unmapped[i]), SLVERR);
      axi_write(unmapped[i], 32'hFFFF_FFFF, response);
      if (response !== SLVERR) fail($sformatf("write to unmapped %03h answered %0d", unmapped[i], response));
    end
    foreach (read_only[i]) write_register(read_only[i], 32'hFFFF_FFFF);
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS after writes");
    check_counters();
    for (int c = 0; c < CARRIERS; c++)
      if (c != 7) check_register(carrier_address(c), register_pattern(c) & CARRIER_BITS, $sformatf("CARRIER[%0d] after other writes", c));

    foreach (same_cycle_values[i])
      check_same_cycle_write_read(carrier_address(5), same_cycle_values[i], carrier_address(5),
                                  same_cycle_values[i] & CARRIER_BITS);

    // Bursts held in the partitions and the queue
    auto_training = 1'b0;
    enabled_carriers = 16'h003F;
    for (int c = 0; c < 6; c++) slot_burst[c] = c;
    update_training(16'h003F);
    ready_mode = READY_HOLD;
    fault_kind[5] = MISSING_SAMPLE;
    fault_symbol[5] = 10;
    send_timeslot(157, 16'h003F, group);
    wait_front_end_drained();
    do begin
      axi_read(STATUS_ADDRESS, data, response);
      polls++;
    end while (!(data[3:0] == 4'hF && data[12:8] == 5'd1) && polls < 2000);
    if (data[3:0] != 4'hF || data[12:8] != 5'd1) fail($sformatf("STATUS %08h, expected four busy partitions and one queued burst", data));
    check_counters();

    // Training writes while bursts wait
    for (int c = 0; c < 5; c++) burst_override[c] = c == 0 || c == 4 ? 2 * CARRIERS + c : CARRIERS + c;
    group = open_group(16'h001F);
    update_training(16'h001F);
    check_register(STATUS_ADDRESS, 32'h0000_010F, "STATUS after training writes");

    // Counter clear
    write_register(CONTROL_ADDRESS, 32'h1);
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL");
    check_counters();
    write_register(CONTROL_ADDRESS, 32'h0);

    ready_mode = READY_ALWAYS;
    wait_delivered(40000.0);

    // Enable cleared and window broken after the clear
    fault_kind[3] = MISSING_SAMPLE;
    fault_symbol[3] = 50;
    sending = 1'b1;
    fork
      begin
        send_symbols(group, 16'h001F, 0, WINDOW_SYMBOLS - 1, 1'b1);
        clear_faults();
        sending = 1'b0;
      end
    join_none
    #(100 * 10 * DFE_PERIOD_NS);
    enabled_carriers[2] = 1'b0;
    update_training(16'h0004);
    while (sending) #100;
    wait_front_end_drained();
    wait_delivered(40000.0);
    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS at the end");

    // Counter clears with a counter read presented together
    foreach (clear_counters[i]) begin
      raise_counters();
      check_clear_with_read(clear_counters[i], clear_names[i]);
    end
  endtask

  // RUN: BACKPRESSURE
  // The two timeslots carry the corner bursts, half in each
  task automatic run_backpressure();
    localparam int SLOT_CARRIERS = CORNER_BURSTS / 2;
    localparam logic [15:0] SLOT_MASK = 16'((1 << SLOT_CARRIERS) - 1);
    int group;

    start_run(300000.0);
    check_order = 1'b1;
    ready_mode = READY_RANDOM;
    for (int c = 0; c < SLOT_CARRIERS; c++) begin
      burst_override[c] = BURSTS + c;
      slot_burst[c] = BURSTS + c;
    end
    update_training(SLOT_MASK);

    // Port held while the partitions finish
    fork
      for (int g = 0; g < 2; g++) begin
        while (group_last_sample[g] < 0) #100;
        ready_mode = READY_HOLD;
        #12000;
        ready_mode = READY_RANDOM;
      end
    join_none
    send_timeslot(157, SLOT_MASK, group);
    for (int c = 0; c < SLOT_CARRIERS; c++) burst_override[c] = BURSTS + SLOT_CARRIERS + c;
    send_timeslot(156, SLOT_MASK, group);
    wait_front_end_drained();
    wait_delivered(80000.0);
    ready_mode = READY_ALWAYS;
    check_counters();
  endtask

  // RUN: OVERRUN
  task automatic run_overrun();
    int group;
    int undelivered = 0;
    logic [31:0] overruns;
    logic [1:0] response;

    start_run(300000.0);
    ready_mode = READY_HOLD;
    update_training(16'h003F);

    // Two queued bursts behind four held results
    group_optional[next_group] = 1'b1;
    send_timeslot(157, 16'h003F, group);
    send_timeslot(156, 16'h003F, group);
    wait_front_end_drained();
    #1000;
    axi_read(OVERRUNS_ADDRESS, overruns, response);
    if (overruns != 2) fail($sformatf("OVERRUNS is %0d, expected 2", overruns));
    check_register(STATUS_ADDRESS, 32'h0000_060F, "STATUS with the port held");

    ready_mode = READY_ALWAYS;
    wait_delivered(60000.0);
    #2000;
    foreach (expected_bursts[i]) if (!expected_bursts[i].received && expected_bursts[i].optional) undelivered++;
    if (undelivered != int'(overruns)) fail($sformatf("%0d bursts never delivered, but OVERRUNS is %0d", undelivered, overruns));
    if (delivered + int'(overruns) != model_queued)
      fail($sformatf("%0d delivered and %0d overruns against %0d queued", delivered, overruns, model_queued));
    check_counters(int'(overruns));

    // Counter clear with the OVERRUNS read presented together
    check_clear_with_read(OVERRUNS_ADDRESS, "OVERRUNS");
  endtask

  // RUN: FRAMING
  task automatic run_framing();
    int group;
    int first_after_late_reset;

    start_run(300000.0);
    update_training(16'h000F);

    send_timeslot(157, 16'h000F, group);

    // Three broken windows
    fault_kind[0] = MISSING_SAMPLE;
    fault_symbol[0] = 40;
    fault_kind[1] = REPEATED_TAG;
    fault_symbol[1] = 60;
    fault_kind[2] = BAD_SYMBOL;
    fault_symbol[2] = 80;
    send_timeslot(156, 16'h000F, group);

    // Symbol 0 missing on every carrier
    for (int c = 0; c < 4; c++) begin
      fault_kind[c] = MISSING_SYMBOL;
      fault_symbol[c] = 0;
    end
    send_timeslot(156, 16'h000F, group);

    // Restart after symbol 2
    group = open_group(16'h000F);
    send_symbols(group, 16'h000F, 0, 2, 1'b0);
    send_symbols(group, 16'h000F, 0, 155, 1'b1);

    // Core reset inside the windows
    group = open_group(16'h000F);
    send_symbols(group, 16'h000F, 0, 129, 1'b0);
    wait_delivered(40000.0);
    check_counters();
    queue_reset_sample(0, 130, 0, slot_burst[0], CORE_RESET, 5.0);
    queue_sample(0, 130, 1, slot_burst[0], group);
    queue_sample(1, 130, 0, slot_burst[1], group);
    queue_sample(1, 130, 1, slot_burst[1], group);
    send_symbols(group, 16'h000F, 131, 156, 1'b1);

    // First windows after the reset
    send_timeslot(156, 16'h000F, group);
    first_after_late_reset = group;

    // Core reset at symbol 20, after which the number advances within the same timeslot
    group = open_group(16'h000F);
    send_symbols(group, 16'h000F, 0, 19, 1'b0);
    wait_delivered(40000.0);
    check_counters();
    queue_reset_sample(0, 20, 0, slot_burst[0], CORE_RESET, 5.0);
    queue_sample(0, 20, 1, slot_burst[0], group);
    queue_sample(1, 20, 0, slot_burst[1], group);
    queue_sample(1, 20, 1, slot_burst[1], group);
    send_symbols(group, 16'h000F, 21, 155, 1'b1);
    send_timeslot(156, 16'h000F, group);
    wait_front_end_drained();
    wait_delivered(40000.0);

    foreach (expected_bursts[i]) begin
      if (expected_bursts[i].group == first_after_late_reset && expected_bursts[i].timeslot != 1 ||
          expected_bursts[i].group == group && expected_bursts[i].timeslot != 2)
        fail($sformatf("bench: model put timeslot %0d on the first windows after a reset", expected_bursts[i].timeslot));
    end
    check_counters();
  endtask

  // RUN: TEST MODE, FIFO FILLS
  // Every sample is a (0, 0) of a disabled carrier whose window is open, so each one taken
  // counts one broken window and each one lost counts one discard. The fill is repeated from a
  // drained FIFO, with single samples in between that move the pointers of fill r on by r
  // entries, modulo 8. Every repetition must lose the same number of samples, because a drained
  // FIFO differs from another only in its pointers.
  localparam int FILL_SAMPLES = 24;
  localparam int FILL_ROUNDS = 8;
  localparam int FILL_CARRIER = 2;
  localparam int DRAIN_CYCLES = 64;
  localparam int OFFSET_CYCLES = 8;

  function automatic void queue_idle(int cycles);
    for (int i = 0; i < cycles; i++) queue_record(idle_record());
  endfunction

  function automatic void queue_fill_sample();
    queue_record(make_sample(FILL_CARRIER, 0, 0, -1, -1));
  endfunction

  task automatic read_loss_counters(output int dropped, output int discarded);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(WINDOWS_DROPPED_ADDRESS, data, response);
    dropped = int'(data[15:0]);
    axi_read(SAMPLES_DISCARDED_ADDRESS, data, response);
    discarded = int'(data[15:0]);
  endtask

  task automatic check_fifo_fills();
    int dropped_start;
    int discarded_start;
    int dropped_before;
    int discarded_before;
    int dropped;
    int discarded;
    int first_loss = -1;
    int taken = 0;

    wait_front_end_drained();
    model_paused = 1'b1;
    sample_cycles = 1;
    queue_fill_sample();
    queue_idle(DRAIN_CYCLES);
    wait_front_end_drained();
    read_loss_counters(dropped_start, discarded_start);
    dropped_before = dropped_start;
    discarded_before = discarded_start;

    for (int round = 0; round < FILL_ROUNDS; round++) begin
      int sent = 0;
      int lost;

      // Pointer offset
      for (int i = 0; i < ((round - taken) & (FILL_ROUNDS - 1)); i++) begin
        queue_fill_sample();
        queue_idle(OFFSET_CYCLES - 1);
        sent++;
      end
      queue_idle(DRAIN_CYCLES);

      // Back-to-back samples, then one that carries their losses across
      for (int i = 0; i < FILL_SAMPLES; i++) begin
        queue_fill_sample();
        sent++;
      end
      queue_idle(DRAIN_CYCLES);
      queue_fill_sample();
      sent++;
      queue_idle(DRAIN_CYCLES);
      wait_front_end_drained();

      read_loss_counters(dropped, discarded);
      lost = discarded - discarded_before;
      note($sformatf("FIFO fill %0d: %0d samples sent, %0d windows broken, %0d discarded",
                     round, sent, dropped - dropped_before, lost));
      if (dropped - dropped_before + lost != sent)
        fail($sformatf("FIFO fill %0d: %0d samples sent, but %0d windows broken and %0d discarded",
                       round, sent, dropped - dropped_before, lost));
      if (lost == 0) fail($sformatf("FIFO fill %0d lost no sample of %0d back to back", round, FILL_SAMPLES));
      if (first_loss < 0) first_loss = lost;
      else if (lost != first_loss)
        fail($sformatf("FIFO fill %0d lost %0d samples, the first lost %0d", round, lost, first_loss));
      taken += sent - lost;
      dropped_before = dropped;
      discarded_before = discarded;
    end

    model_paused = 1'b0;
    model_dropped += dropped_before - dropped_start;
    discard_bound += discarded_before - discarded_start;
  endtask

  // RUN: TEST MODE, EXIT
  // test_mode falls between edges of all three clocks, so that no mux passes a short pulse.
  task automatic leave_test_mode();
    @(negedge scan_clk);
    scan_timing = 1'b0;
    do @(negedge core_clk_pin); while (dfe_clk_pin !== 1'b0);
    test_mode = 1'b0;
    sample_cycles = 1;
    note("test mode left");
  endtask

  // Core reset alone, with lite_rst_n left released, then a burst and a counter clear at full rate
  task automatic check_functional_restart(int written_carrier);
    int group;
    longint edges;
    realtime first_rise;
    real lite_period;

    @(posedge lite_clk_out);
    first_rise = $realtime;
    repeat (20) @(posedge lite_clk_out);
    lite_period = ($realtime - first_rise) / 20.0;
    if (lite_period < 1.99 * core_period_ns || lite_period > 2.01 * core_period_ns)
      fail($sformatf("lite_clk_out period %0.3f ns after test mode, expected %0.3f ns", lite_period, 2.0 * core_period_ns));

    edges = lite_edges;
    pulse_resets(CORE_RESET, 0.25 * core_period_ns);
    if (lite_edges - edges < 10) fail($sformatf("lite_clk_out gave %0d edges during core reset after test mode", lite_edges - edges));
    repeat (3) lite_edge();
    check_register(carrier_address(written_carrier), register_pattern(written_carrier) & CARRIER_BITS,
                   $sformatf("CARRIER[%0d] after test mode and core reset", written_carrier));

    // Burst at full rate
    group = open_group(16'h0001);
    update_training(16'h0001);
    send_symbols(group, 16'h0001, 120, 156, 1'b0);
    send_symbols(group, 16'h0001, 0, WINDOW_SYMBOLS - 1, 1'b1);
    wait_front_end_drained();
    wait_delivered(40000.0);
    if (delivered != 2) fail($sformatf("%0d bursts delivered after leaving test mode, expected 2 in the run", delivered));
    check_counters();

    // Counter clear, then broken windows that must still count
    write_register(CONTROL_ADDRESS, 32'h1);
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL after test mode");
    check_counters();
    for (int i = 0; i < 4; i++) queue_fill_sample();
    wait_front_end_drained();
    if (model_dropped != 3) fail($sformatf("bench: %0d broken windows after the clear, expected 3", model_dropped));
    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS after leaving test mode");
  endtask

  // RUN: TEST MODE
  task automatic run_test_mode();
    int group;
    longint edges;
    int mismatches = 0;
    realtime first_rise;
    real lite_period;
    int carriers [3] = '{3, 9, 14};

    watchdog_ns = 250000.0;
    if (test_mode !== 1'b1 || scan_en !== 1'b0) fail("bench: test_mode run started outside test mode");

    // Resets straight onto the registers
    @(negedge scan_clk);
    core_rst_n = 1'b0;
    dfe_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (4) @(negedge scan_clk);
    core_rst_n = 1'b1;
    dfe_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (3) @(posedge scan_clk);

    // lite_clk_out against scan_clk
    @(negedge scan_clk);
    edges = lite_edges;
    for (int i = 0; i < 100; i++) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD_NS / 4.0);
      if (lite_clk_out !== 1'b1) mismatches++;
      @(negedge scan_clk);
      #(SCAN_PERIOD_NS / 4.0);
      if (lite_clk_out !== 1'b0) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("lite_clk_out differed from scan_clk in %0d of 200 half periods", mismatches));
    if (lite_edges - edges != 100) fail($sformatf("lite_clk_out rose %0d times in 100 scan_clk periods", lite_edges - edges));
    @(posedge lite_clk_out);
    first_rise = $realtime;
    repeat (50) @(posedge lite_clk_out);
    lite_period = ($realtime - first_rise) / 50.0;
    if (lite_period < SCAN_PERIOD_NS - 0.001 || lite_period > SCAN_PERIOD_NS + 0.001)
      fail($sformatf("lite_clk_out period %0.3f ns in test mode, expected %0.3f ns", lite_period, SCAN_PERIOD_NS));
    note($sformatf("lite_clk_out period %0.3f ns in test mode", lite_period));

    // Registers on scan_clk
    check_reset_values();
    check_counters();
    foreach (carriers[i]) write_register(carrier_address(carriers[i]), register_pattern(carriers[i]));
    write_register(carrier_address(5), 32'hFFFF_FFFF);
    foreach (carriers[i])
      check_register(carrier_address(carriers[i]), register_pattern(carriers[i]) & CARRIER_BITS,
                     $sformatf("CARRIER[%0d] in test mode", carriers[i]));
    check_register(carrier_address(5), CARRIER_BITS, "CARRIER[5] after all ones in test mode");
    check_register(carrier_address(0), 32'h0, "CARRIER[0] in test mode");

    // Samples keep the spacing in core cycles that they have at 900 MHz, because the interface
    // gives no faster rate for test mode.
    sample_cycles = int'($ceil(DFE_PERIOD_NS / DEFAULT_CORE_PERIOD_NS));
    void'($value$plusargs("sample_cycles=%d", sample_cycles));
    note($sformatf("one sample every %0d scan_clk cycles", sample_cycles));

    // Burst 0 on carrier 0. The tail of a timeslot goes first, so that the window opens on a
    // (0, 0) that follows a legal tag.
    auto_training = 1'b0;
    group = open_group(16'h0001);
    update_training(16'h0001);
    send_symbols(group, 16'h0001, 120, 156, 1'b0);
    send_symbols(group, 16'h0001, 0, WINDOW_SYMBOLS - 1, 1'b1);
    wait_front_end_drained();
    if (expected_bursts.size() != 1 || expected_bursts[0].carrier != 4'd0 || expected_bursts[0].timeslot != 16'd1 ||
        expected_bursts[0].burst != 0)
      fail($sformatf("bench: %0d bursts expected in test mode, expected burst 0 on carrier 0 in timeslot 1",
                     expected_bursts.size()));

    wait_delivered(150000.0);
    if (delivered != 1) fail($sformatf("%0d bursts delivered in test mode, expected 1", delivered));
    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS after the burst in test mode");

    // Samples closer than 4 cycles. The fills come last, because their (0, 0) samples move the
    // timeslot number past the model's.
    check_fifo_fills();
    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS after the FIFO fills");

    // Counter clear on scan_clk, with a read presented in the same cycle
    check_clear_with_read(BURSTS_QUEUED_ADDRESS, "BURSTS_QUEUED in test mode");
    write_register(CONTROL_ADDRESS, 32'h1);
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL in test mode");
    check_counters();

    // Functional operation after test mode
    leave_test_mode();
    check_functional_restart(carriers[0]);
  endtask

  // RUN: FRONT-END RESET WITH OPEN WINDOWS
  // Carriers 0 to 3 and the disabled carrier 6 stop at symbol depth[c] and go quiet for three
  // front-end cycles before dfe_rst_n falls, so their windows must survive it. Carriers 4 and 5
  // each send one sample while dfe_rst_n is low and must break their windows.
  task automatic run_reset_window();
    int group;
    int depth [7] = '{19, 55, 87, 119, 64, 29, 40};
    int resume [7];
    int bursts_before;

    start_run(200000.0);
    bursts_before = expected_bursts.size();
    auto_training = 1'b0;
    enabled_carriers = 16'h003F;
    group = open_group(16'h007F);
    update_training(16'h007F);
    foreach (depth[c]) resume[c] = depth[c] + 1;
    resume[4] = 66;
    resume[5] = 31;

    // The whole run is queued at once, so that the driver adds no gaps around the reset.
    // Windows opened before the reset
    for (int n = 0; n <= 119; n++)
      foreach (depth[c])
        if (depth[c] >= n) begin
          queue_sample(c, n, 0, slot_burst[c], group);
          queue_sample(c, n, 1, slot_burst[c], group);
        end
    queue_sample(4, 65, 0, slot_burst[4], group);
    queue_sample(5, 30, 0, slot_burst[5], group);
    queue_idle(3);

    // Samples lost to the reset, then quiet until the third edge after its release
    queue_reset_sample(4, 65, 1, slot_burst[4], DFE_RESET, 5.0);
    queue_sample(5, 30, 1, slot_burst[5], group);
    queue_idle(2);

    // Rest of every window. Carriers 4 and 5 go on with the tag after the lost one.
    for (int n = 20; n < WINDOW_SYMBOLS; n++)
      foreach (resume[c])
        if (resume[c] <= n) begin
          queue_sample(c, n, 0, slot_burst[c], group);
          queue_sample(c, n, 1, slot_burst[c], group);
        end
    wait_front_end_drained();
    wait_delivered(40000.0);

    if (expected_bursts.size() - bursts_before != 4 || model_dropped != 2)
      fail($sformatf("bench: the ingest model expects %0d bursts and %0d broken windows, not 4 and 2",
                     expected_bursts.size() - bursts_before, model_dropped));
    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, "STATUS after the front-end reset with open windows");
  endtask

  // RUN: CORE RESET WITH DFE_CLK STOPPED
  // The FIFO is left empty with both pointers at the given count. dfe_rst_n falls, dfe_clk stops
  // low, and a core reset then sets back only the read pointer. Nothing may be read or counted
  // from the FIFO, neither while the clock stays stopped nor once it runs again.
  task automatic check_stopped_dfe_clock(int samples);
    int group;
    int bursts_before;
    string where = $sformatf("(FIFO pointers at %0d)", samples);

    start_run(60000.0);
    bursts_before = expected_bursts.size();
    group = open_group(16'h0008);
    update_training(16'h0008);

    // Pointers moved on, front end quiet
    for (int i = 0; i < samples; i++) queue_sample(9, 140 + i / 2, i % 2, -1, -1);
    wait_front_end_drained();

    // Front-end reset, then dfe_clk stopped after three more edges
    #5.0;
    dfe_rst_n = 1'b0;
    repeat (3) @(posedge dfe_clk);
    dfe_stopped = 1'b1;
    @(negedge dfe_clk_pin);
    #(DFE_PERIOD_NS);

    // Core reset of the minimum length while the clock stays stopped
    pulse_resets(CORE_RESET, 0.0);
    repeat (202) @(posedge core_clk);
    if (dfe_clk_pin !== 1'b0 || dfe_rst_n !== 1'b0) fail("bench: dfe_clk or dfe_rst_n moved before the read");
    check_register(SAMPLES_DISCARDED_ADDRESS, 32'h0, {"SAMPLES_DISCARDED with dfe_clk stopped ", where});

    // dfe_clk runs two periods under the reset before it is released
    dfe_stopped = 1'b0;
    repeat (2) @(posedge dfe_clk);
    #5.0;
    dfe_rst_n = 1'b1;
    repeat (3) @(posedge dfe_clk);

    // One whole window of carrier 3
    send_symbols(group, 16'h0008, 0, WINDOW_SYMBOLS - 1, 1'b1);
    wait_front_end_drained();
    wait_delivered(40000.0);
    if (expected_bursts.size() - bursts_before != 1 || model_queued != 1 || model_dropped != 0)
      fail($sformatf("bench: the ingest model expects %0d bursts and %0d broken windows, not 1 and 0",
                     expected_bursts.size() - bursts_before, model_dropped));
    check_register(SAMPLES_DISCARDED_ADDRESS, 32'h0, {"SAMPLES_DISCARDED after dfe_clk restarted ", where});
    check_register(BURSTS_QUEUED_ADDRESS, 32'h1, {"BURSTS_QUEUED after dfe_clk restarted ", where});
    check_register(WINDOWS_DROPPED_ADDRESS, 32'h0, {"WINDOWS_DROPPED after dfe_clk restarted ", where});
    check_counters();
    check_register(STATUS_ADDRESS, STATUS_IDLE, {"STATUS after dfe_clk restarted ", where});
  endtask

  // Seven entries leave one Gray bit set, twelve leave two and the wrap bit
  task automatic run_reset_stopped_clock();
    check_stopped_dfe_clock(7);
    check_stopped_dfe_clock(12);
  endtask

  // RUN: COMBINING UNDER A STRONG INTERFERER
  // Eight bursts at 0 dB SIR and 45 dB SNR, one a carrier, judged against the bits sent
  task automatic run_interferer();
    int group;
    bit [15:0] carriers = 16'(1 << INTERFERER_BURSTS) - 16'd1;

    start_run(200000.0);
    check_order = 1'b0;
    ready_mode = READY_ALWAYS;
    load_interferer_data();
    judge_by_sent = 1'b1;
    auto_training = 1'b0;
    for (int c = 0; c < INTERFERER_BURSTS; c++) burst_override[c] = c;
    group = open_group(carriers);
    update_training(carriers);
    send_symbols(group, carriers, 0, WINDOW_SYMBOLS - 1, 1'b1);
    wait_front_end_drained();
    wait_delivered(60000.0);
    check_counters();

    for (int b = 0; b < INTERFERER_BURSTS; b++)
      note($sformatf("burst %0d on carrier %0d: %0d of 116 decided bits wrong", b, b, burst_bit_errors[b]));
    // No figure once the data or the delivery has failed, so that a count from bad input is never reported
    if (sent_words_seen != INTERFERER_BURSTS * (WORDS_PER_BURST - 1))
      fail($sformatf("%0d soft-bit words judged, expected %0d", sent_words_seen, INTERFERER_BURSTS * (WORDS_PER_BURST - 1)));
    else if (failures == 0)
      $display("FIGURE interferer_bit_errors %0d", sent_bit_errors);
    if (sent_bit_errors != 0)
      fail($sformatf("%0d of %0d decided bits differ from the bits sent", sent_bit_errors, INTERFERER_BURSTS * 116));
  endtask

  // MAIN
  string run_names [12] = '{"workload", "idle", "reset_core", "reset_dfe", "reset_lite", "reset_all",
                            "reset_sweep", "axi", "backpressure", "overrun", "framing", "test_mode"};
  bit setup_done = 1'b0;

  initial begin : main
    int seed = 1;
    bit known = 1'b0;

    if ($value$plusargs("seed=%d", seed)) note($sformatf("seed %0d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    load_test_data();
    if (scan_run()) note($sformatf("run %s, scan_clk %0.1f ns", test_name, SCAN_PERIOD_NS));
    else note($sformatf("run %s, core_clk %0.4f ns, dfe_clk %0.3f ns", test_name, core_period_ns, DFE_PERIOD_NS));
    foreach (run_names[i]) if (run_names[i] == test_name) known = 1'b1;
    if (!known) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    setup_done = 1'b1;
  end

  // Each run has its own process to keep the generated coroutines small, which cuts the C++ build time.
  function automatic bit selected(string name);
    return setup_done && test_name == name;
  endfunction

  initial begin
    #0.01;
    if (selected("workload")) begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("idle")) begin
      run_idle();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("reset_core")) begin
      run_reset_core();
      run_reset_stopped_clock();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("reset_dfe")) begin
      run_reset_dfe();
      run_reset_window();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("reset_lite")) begin
      run_reset_lite();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("reset_all")) begin
      run_reset_all();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("reset_sweep")) begin
      run_reset_sweep();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("axi")) begin
      run_axi();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("backpressure")) begin
      run_backpressure();
      run_interferer();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("overrun")) begin
      run_overrun();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("framing")) begin
      run_framing();
      finish_run();
    end
  end

  initial begin
    #0.01;
    if (selected("test_mode")) begin
      run_test_mode();
      finish_run();
    end
  end

endmodule
