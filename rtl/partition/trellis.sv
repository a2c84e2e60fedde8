// Sixteen-state add-compare-select array with its decision word.
module trellis (
  input  logic         clk,
  input  logic         start,
  input  logic [3:0]   start_state,
  input  logic         step,
  input  logic [383:0] branch_metrics,     // branch {state, new bit} in 12b+11:12b
  input  logic [207:0] branch_differences, // branch t - branch t+16 - 1 in 13t+12:13t
  output logic [255:0] metrics,
  output logic [63:0]  decision_word
);

  localparam logic [15:0] METRIC_START = 16'd8192;

  logic [15:0] metric [16];
  logic [15:0] pair_difference [8];
  logic [15:0] survivor [16];
  logic [15:0] decision;
  logic [2:0]  reliability [16];

  // PAIR DIFFERENCES
  // Targets 2k and 2k+1 both choose between states k and k+8. Their metric
  // difference is registered one cycle after each step, which is ready long
  // before the next step because a step takes at least 24 cycles.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_difference[pair] <= metric[pair] - metric[pair + 8];
    end
  end

  // ADD COMPARE SELECT
  // Target t comes from state t/2 on branch t or from state t/2+8 on branch
  // t+16, and a tie keeps the lower state. The test delta > 0 is taken as
  // delta - 1 >= 0, which is exact because delta never reaches -32768: the
  // metrics stay within 8192 + 4 * 4095 of each other and a branch adds at
  // most 4095.
  for (genvar target = 0; target < 16; target++) begin : g_cell
    logic [15:0] candidate_low;
    logic [15:0] candidate_high;
    logic [12:0] branch_difference;
    logic [15:0] delta_less_one;
    logic [7:0]  distance;

    assign branch_difference = branch_differences[13*target +: 13];
    assign candidate_low     = metric[target / 2] + {4'd0, branch_metrics[12*target +: 12]};
    assign candidate_high    = metric[target / 2 + 8] + {4'd0, branch_metrics[12*(target + 16) +: 12]};
    assign delta_less_one    = pair_difference[target / 2] + {{3{branch_difference[12]}}, branch_difference};

    assign decision[target] = !delta_less_one[15];
    assign survivor[target] = decision[target] ? candidate_high : candidate_low;

    // |delta| >> 8, from delta - 1
    assign distance = delta_less_one[15] ? ~delta_less_one[15:8]
                                         : delta_less_one[15:8] + {7'd0, &delta_less_one[7:0]};
    assign reliability[target] = |distance[7:3] ? 3'd7 : distance[2:0];
  end

  // STATE METRICS
  always_ff @(posedge clk) begin
    for (int state = 0; state < 16; state++) begin
      if (start) begin
        metric[state] <= state == 32'(start_state) ? 16'd0 : METRIC_START;
      end else if (step) begin
        metric[state] <= survivor[state];
      end
    end
  end

  // DECISION WORD
  always_ff @(posedge clk) begin
    if (step) begin
      decision_word[15:0] <= decision;
      for (int state = 0; state < 16; state++) begin
        decision_word[16 + 3*state +: 3] <= reliability[state];
      end
    end
  end

  always_comb begin
    for (int state = 0; state < 16; state++) begin
      metrics[16*state +: 16] = metric[state];
    end
  end

endmodule
