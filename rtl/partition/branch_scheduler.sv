// Trellis-phase issue order and the operands shared by all branch-metric units.
module branch_scheduler #(
  parameter int BM_UNITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [639:0]          white_taps,
  output logic                  mem_ce,
  output logic [7:0]            mem_addr,
  input  logic [127:0]          mem_rdata,
  output logic                  term_valid,
  output logic [1:0]            term_subchannel,
  output logic [5*BM_UNITS-1:0] term_branch,
  output logic [33:0]           received_minus,
  output logic [33:0]           received_plus,
  output logic [33:0]           pair_a_sum,
  output logic [33:0]           pair_a_difference,
  output logic [33:0]           pair_b_sum,
  output logic [33:0]           pair_b_difference
);

  localparam int SLOTS = (32 + BM_UNITS - 1) / BM_UNITS;
  localparam int LAST_BACKWARD_STEP = 60;
  localparam int LAST_STEP = 121;
  localparam logic [7:0] BACKWARD_FIRST_ROW = 8'd64;
  localparam logic [7:0] FORWARD_FIRST_ROW = 8'd87;

  // ISSUE COUNTERS
  logic [1:0] warmup;
  logic       issuing;
  logic [6:0] step;
  logic [3:0] slot;
  logic [1:0] subchannel;
  logic       forward;
  logic       last_slot;
  logic       step_end;
  logic       prefetch;

  assign last_slot = slot == 4'(SLOTS - 1);
  assign step_end  = issuing && last_slot && subchannel == 2'd3;

  // The next row is read while the last slot of a step is still issuing.
  // It reaches mem_rdata in the cycle after the step's final term, because
  // the wrapper keeps the current row until then.
  assign prefetch = issuing && last_slot && subchannel == 2'd1 && step != 7'(LAST_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup     <= '0;
      issuing    <= 1'b0;
      step       <= '0;
      slot       <= '0;
      subchannel <= '0;
      forward    <= 1'b0;
      mem_ce     <= 1'b0;
    end else begin
      warmup <= {warmup[0], start};
      mem_ce <= start | prefetch;
      if (start) begin
        step       <= '0;
        slot       <= '0;
        subchannel <= '0;
        forward    <= 1'b0;
      end else if (issuing) begin
        subchannel <= subchannel + 2'd1;
        if (subchannel == 2'd3) begin
          slot <= last_slot ? 4'd0 : slot + 4'd1;
        end
        if (step_end) begin
          step <= step + 7'd1;
        end
        if (step_end && step == 7'(LAST_BACKWARD_STEP)) begin
          forward <= 1'b1;
        end
      end
      if (warmup[1]) begin
        issuing <= 1'b1;
      end else if (step_end && step == 7'(LAST_STEP)) begin
        issuing <= 1'b0;
      end
    end
  end

  // ROW ADDRESS
  always_ff @(posedge clk) begin
    if (start) begin
      mem_addr <= BACKWARD_FIRST_ROW;
    end else if (prefetch) begin
      if (step == 7'(LAST_BACKWARD_STEP)) begin
        mem_addr <= FORWARD_FIRST_ROW;
      end else if (forward) begin
        mem_addr <= mem_addr + 8'd1;
      end else begin
        mem_addr <= mem_addr - 8'd1;
      end
    end
  end

  // TAP ORDER
  // Forward steps see tap 0 on the new bit and taps 1 to 4 on the state.
  // Backward steps see tap 4 on the new bit and taps 3 down to 0.
  logic [159:0] subchannel_taps;
  logic [31:0]  sample;
  logic [31:0]  tap [5];
  logic [31:0]  new_tap;
  logic [31:0]  a_first;
  logic [31:0]  b_first;
  logic [31:0]  b_second;

  assign subchannel_taps = white_taps[160*subchannel +: 160];
  assign sample          = mem_rdata[32*subchannel +: 32];

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      tap[l] = subchannel_taps[32*l +: 32];
    end
  end

  assign new_tap  = forward ? tap[0] : tap[4];
  assign a_first  = forward ? tap[1] : tap[3];
  assign b_first  = forward ? tap[3] : tap[1];
  assign b_second = forward ? tap[4] : tap[0];

  // SHARED OPERANDS
  logic [16:0] sample_i;
  logic [16:0] sample_q;
  logic [16:0] new_i;
  logic [16:0] new_q;
  logic [16:0] a_first_i;
  logic [16:0] a_first_q;
  logic [16:0] a_second_i;
  logic [16:0] a_second_q;
  logic [16:0] b_first_i;
  logic [16:0] b_first_q;
  logic [16:0] b_second_i;
  logic [16:0] b_second_q;

  assign sample_i   = {sample[15], sample[15:0]};
  assign sample_q   = {sample[31], sample[31:16]};
  assign new_i      = {new_tap[15], new_tap[15:0]};
  assign new_q      = {new_tap[31], new_tap[31:16]};
  assign a_first_i  = {a_first[15], a_first[15:0]};
  assign a_first_q  = {a_first[31], a_first[31:16]};
  assign a_second_i = {tap[2][15], tap[2][15:0]};
  assign a_second_q = {tap[2][31], tap[2][31:16]};
  assign b_first_i  = {b_first[15], b_first[15:0]};
  assign b_first_q  = {b_first[31], b_first[31:16]};
  assign b_second_i = {b_second[15], b_second[15:0]};
  assign b_second_q = {b_second[31], b_second[31:16]};

  // Held outside the trellis phase so that the units do not toggle on the
  // other phases' reads.
  always_ff @(posedge clk) begin
    if (issuing) begin
      received_minus    <= {sample_q - new_q, sample_i - new_i};
      received_plus     <= {sample_q + new_q, sample_i + new_i};
      pair_a_sum        <= {a_first_q + a_second_q, a_first_i + a_second_i};
      pair_a_difference <= {a_first_q - a_second_q, a_first_i - a_second_i};
      pair_b_sum        <= {b_first_q + b_second_q, b_first_i + b_second_i};
      pair_b_difference <= {b_first_q - b_second_q, b_first_i - b_second_i};
      term_subchannel   <= subchannel;
    end
  end

  // BRANCH OF EACH UNIT
  // Unit u takes branches u, u + BM_UNITS and so on. Past branch 31 a unit
  // computes a term that is never collected.
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < BM_UNITS; unit++) begin
      term_branch[5*unit +: 5] <= 5'(slot * BM_UNITS + unit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= issuing;
    end
  end

endmodule
