// Correlates the midamble rows with the training symbols to estimate five taps per subchannel.
module channel_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [25:0]  training_sequence,
  output logic         done,
  output logic [639:0] taps,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata
);

  localparam logic [7:0] WINDOW_FIRST = 8'd66;
  localparam int         TERMS        = 16;
  localparam int         TAPS         = 5;
  localparam int         READ_LATENCY = 2;

  logic       reading;
  logic [2:0] read_tap;
  logic [3:0] read_term;

  // Read tags
  logic       term_valid [READ_LATENCY+1];
  logic       term_first [READ_LATENCY+1];
  logic       term_last  [READ_LATENCY+1];
  logic       term_negate [READ_LATENCY+1];
  logic [2:0] term_tap   [READ_LATENCY+1];

  logic        store;
  logic [2:0]  store_tap;
  logic signed [20:0] sum [8];              // subchannel s: I in 2s, Q in 2s+1

  assign mem_we    = 1'b0;
  assign mem_wdata = '0;

  // READ SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_tap  <= '0;
      read_term <= '0;
    end else if (start) begin
      reading   <= 1'b1;
      read_tap  <= '0;
      read_term <= '0;
    end else if (reading) begin
      read_term <= read_term + 4'd1;
      if (read_term == 4'(TERMS - 1)) begin
        read_tap <= read_tap + 3'd1;
        if (read_tap == 3'(TAPS - 1)) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
    end else begin
      mem_ce <= reading;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= WINDOW_FIRST + 8'(read_tap) + 8'(read_term);
  end

  // TERM PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= READ_LATENCY; stage++) begin
        term_valid[stage] <= 1'b0;
      end
    end else begin
      term_valid[0] <= reading;
      for (int stage = 1; stage <= READ_LATENCY; stage++) begin
        term_valid[stage] <= term_valid[stage-1];
      end
    end
  end

  // Training bit 5+i belongs to symbol 66+i
  always_ff @(posedge clk) begin
    term_first[0]  <= read_term == 4'd0;
    term_last[0]   <= read_term == 4'(TERMS - 1);
    term_negate[0] <= training_sequence[5 + 32'(read_term)];
    term_tap[0]    <= read_tap;
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      term_first[stage]  <= term_first[stage-1];
      term_last[stage]   <= term_last[stage-1];
      term_negate[stage] <= term_negate[stage-1];
      term_tap[stage]    <= term_tap[stage-1];
    end
  end

  // ACCUMULATION
  // The sums run free. A tap is stored in the cycle after its last term,
  // while the first term of the next tap is being added.
  for (genvar part = 0; part < 8; part++) begin : g_sum
    logic signed [20:0] sample;
    logic signed [20:0] base;

    assign sample = 21'(signed'(mem_rdata[16*part +: 16])) ^ {21{term_negate[READ_LATENCY]}};
    assign base   = term_first[READ_LATENCY] ? 21'sd0 : sum[part];

    always_ff @(posedge clk) begin
      sum[part] <= base + sample + 21'(term_negate[READ_LATENCY]);
    end
  end

  // TAP STORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store <= 1'b0;
      done  <= 1'b0;
    end else begin
      store <= term_valid[READ_LATENCY] && term_last[READ_LATENCY];
      done  <= store && store_tap == 3'(TAPS - 1);
    end
  end

  always_ff @(posedge clk) begin
    store_tap <= term_tap[READ_LATENCY];
  end

  // The sum of 16 samples of -32768, all negated, is 2^19 and the tap would
  // be 32768. It is saturated to 32767 to stay in 16 bits.
  logic [127:0] tap_value;

  for (genvar part = 0; part < 8; part++) begin : g_tap_value
    assign tap_value[16*part +: 16] = sum[part][20:19] == 2'b01 ? 16'h7fff : sum[part][19:4];
  end

  // One gate per tap column
  for (genvar l = 0; l < TAPS; l++) begin : g_tap_store
    logic         tap_clock;
    logic [127:0] column;

    clock_gate u_tap_gate (
      .clock       (clk),
      .enable      (store && store_tap == 3'(l)),
      .test_enable (scan_en),
      .gated_clock (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      column <= tap_value;
    end

    for (genvar s = 0; s < 4; s++) begin : g_subchannel
      assign taps[32*(TAPS*s+l) +: 32] = column[32*s +: 32];
    end
  end

endmodule
