// Collects the 32 branch metrics of a trellis step and stores its decision word.
module metric_bank #(
  parameter int BM_UNITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [BM_UNITS-1:0]    metric_valid,
  input  logic [12*BM_UNITS-1:0] metric,
  output logic [383:0]           branch_metrics,
  output logic [207:0]           branch_differences,
  output logic                   backward_step,
  output logic                   forward_step,
  input  logic [63:0]            backward_word,
  input  logic [63:0]            forward_word,
  output logic                   mem_ce,
  output logic                   mem_we,
  output logic [7:0]             mem_addr,
  output logic [63:0]            mem_wdata,
  output logic                   done
);

  localparam int SLOTS = (32 + BM_UNITS - 1) / BM_UNITS;
  localparam int LAST_BACKWARD_STEP = 60;
  localparam logic [7:0] LAST_BACKWARD_ROW = 8'd60;
  localparam logic [7:0] FORWARD_FIRST_ROW = 8'd128;
  localparam logic [7:0] LAST_FORWARD_ROW = 8'd188;

  // RESULT COUNTERS
  // The units run in lockstep, so unit 0 paces the whole bank.
  logic [3:0] result_slot;
  logic [6:0] result_step;
  logic       forward;
  logic       step_complete;
  logic       step_ready;
  logic       step_forward;

  assign step_complete = metric_valid[0] && result_slot == 4'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_slot  <= '0;
      result_step  <= '0;
      forward      <= 1'b0;
      step_ready   <= 1'b0;
      step_forward <= 1'b0;
    end else begin
      step_ready   <= step_complete;
      step_forward <= forward;
      if (start) begin
        result_slot <= '0;
        result_step <= '0;
        forward     <= 1'b0;
      end else if (metric_valid[0]) begin
        result_slot <= step_complete ? 4'd0 : result_slot + 4'd1;
        if (step_complete) begin
          result_step <= result_step + 7'd1;
        end
        if (step_complete && result_step == 7'(LAST_BACKWARD_STEP)) begin
          forward <= 1'b1;
        end
      end
    end
  end

  // The bank is complete in the cycle after its last write, and the next
  // step's first write is at least three cycles later.
  assign backward_step = step_ready && !step_forward;
  assign forward_step  = step_ready && step_forward;

  // BANK
  for (genvar branch = 0; branch < 32; branch++) begin : g_entry
    localparam int UNIT = branch % BM_UNITS;
    localparam int SLOT = branch / BM_UNITS;

    always_ff @(posedge clk) begin
      if (metric_valid[UNIT] && result_slot == 4'(SLOT)) begin
        branch_metrics[12*branch +: 12] <= metric[12*UNIT +: 12];
      end
    end
  end

  // BRANCH DIFFERENCES
  // Branch t + 16 always arrives after branch t, so the difference for the
  // comparison of target t is formed as the second metric is written. It is
  // stored less one, as the trellis compares delta - 1 with zero.
  for (genvar target = 0; target < 16; target++) begin : g_difference
    localparam int UNIT = (target + 16) % BM_UNITS;
    localparam int SLOT = (target + 16) / BM_UNITS;

    always_ff @(posedge clk) begin
      if (metric_valid[UNIT] && result_slot == 4'(SLOT)) begin
        branch_differences[13*target +: 13] <= {1'b0, branch_metrics[12*target +: 12]} + ~{1'b0, metric[12*UNIT +: 12]};
      end
    end
  end

  // DECISION WRITES
  // Each word is written in the cycle after its step, to row t of the
  // backward trellis or row 128 + t of the forward one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      done   <= 1'b0;
    end else begin
      mem_ce <= step_ready;
      done   <= mem_ce && mem_addr == LAST_FORWARD_ROW;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mem_addr <= '0;
    end else if (mem_ce) begin
      mem_addr <= mem_addr == LAST_BACKWARD_ROW ? FORWARD_FIRST_ROW : mem_addr + 8'd1;
    end
  end

  assign mem_we    = mem_ce;
  assign mem_wdata = mem_addr[7] ? forward_word : backward_word;

endmodule
