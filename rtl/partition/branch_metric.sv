// Branch-metric unit: one weighted subchannel term a cycle, summed over a branch.
module branch_metric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        term_valid,
  input  logic [1:0]  term_subchannel,
  input  logic [4:0]  term_branch,       // {state, new bit}
  input  logic [33:0] received_minus,    // y - new tap, Q in 33:17, I in 16:0
  input  logic [33:0] received_plus,     // y + new tap
  input  logic [33:0] pair_a_sum,
  input  logic [33:0] pair_a_difference,
  input  logic [33:0] pair_b_sum,
  input  logic [33:0] pair_b_difference,
  input  logic [31:0] weight_mantissa,
  input  logic [23:0] weight_exponent,
  output logic        metric_valid,
  output logic [11:0] metric
);

  localparam logic [11:0] BRANCH_MAX = 12'hfff;

  // 3:2 compressor, carry vector in the upper half
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // Squares and products are written as sums of partial-product rows, which
  // synthesis reduces as one adder tree.
  function automatic logic [15:0] square8(input logic [7:0] x);
    logic [15:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total = total + ((({8'd0, x} >> (bit_index + 1) << (2*bit_index + 2)) | (16'd1 << (2*bit_index))) & {16{x[bit_index]}});
    end
    return total;
  endfunction

  function automatic logic [15:0] product8(input logic [7:0] a, input logic [7:0] b);
    logic [15:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total = total + (({8'd0, a} << bit_index) & {16{b[bit_index]}});
    end
    return total;
  endfunction

  // CONTROL PIPELINE
  logic [7:1] stage_valid;
  logic [1:0] stage_subchannel [1:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      metric_valid <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[6:1], term_valid};
      metric_valid <= stage_valid[7] && stage_subchannel[7] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    stage_subchannel[1] <= term_subchannel;
    for (int stage = 2; stage <= 7; stage++) begin
      stage_subchannel[stage] <= stage_subchannel[stage - 1];
    end
  end

  // DIFFERENCE
  // The expected value is folded into y -/+ new tap and two pair terms, each
  // pair being +/-(t0 + t1) or +/-(t0 - t1) by the two state bits.
  logic [33:0] received;
  logic [33:0] pair_a;
  logic [33:0] pair_b;
  logic        negate_a;
  logic        negate_b;
  logic [18:0] difference_i_next;
  logic [18:0] difference_q_next;
  logic [18:0] difference_i;
  logic [18:0] difference_q;

  assign received = term_branch[0] ? received_plus : received_minus;
  assign pair_a   = term_branch[1] ^ term_branch[2] ? pair_a_difference : pair_a_sum;
  assign pair_b   = term_branch[3] ^ term_branch[4] ? pair_b_difference : pair_b_sum;
  assign negate_a = ~term_branch[1];
  assign negate_b = ~term_branch[3];

  assign difference_i_next = {{2{received[16]}}, received[16:0]}
                           + ({{2{pair_a[16]}}, pair_a[16:0]} ^ {19{negate_a}})
                           + ({{2{pair_b[16]}}, pair_b[16:0]} ^ {19{negate_b}})
                           + {17'd0, negate_a & negate_b, negate_a ^ negate_b};
  assign difference_q_next = {{2{received[33]}}, received[33:17]}
                           + ({{2{pair_a[33]}}, pair_a[33:17]} ^ {19{negate_a}})
                           + ({{2{pair_b[33]}}, pair_b[33:17]} ^ {19{negate_b}})
                           + {17'd0, negate_a & negate_b, negate_a ^ negate_b};

  always_ff @(posedge clk) begin
    difference_i <= difference_i_next;
    difference_q <= difference_q_next;
  end

  // MAGNITUDE
  // Saturation to 16 bits and the absolute value are taken together. The
  // result is unsigned, so -32768 becomes 16'h8000.
  logic        overflow_i;
  logic        overflow_q;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;

  assign overflow_i = !(&difference_i[18:15] || ~|difference_i[18:15]);
  assign overflow_q = !(&difference_q[18:15] || ~|difference_q[18:15]);

  always_ff @(posedge clk) begin
    if (overflow_i) begin
      magnitude_i <= difference_i[18] ? 16'h8000 : 16'h7fff;
    end else begin
      magnitude_i <= difference_i[18] ? -difference_i[15:0] : difference_i[15:0];
    end
    if (overflow_q) begin
      magnitude_q <= difference_q[18] ? 16'h8000 : 16'h7fff;
    end else begin
      magnitude_q <= difference_q[18] ? -difference_q[15:0] : difference_q[15:0];
    end
  end

  // PARTIAL SQUARES
  logic [15:0] high_square_i;
  logic [15:0] high_square_q;
  logic [15:0] cross_i;
  logic [15:0] cross_q;
  logic [15:0] low_square_i;
  logic [15:0] low_square_q;

  always_ff @(posedge clk) begin
    high_square_i <= square8(magnitude_i[15:8]);
    high_square_q <= square8(magnitude_q[15:8]);
    cross_i       <= product8(magnitude_i[15:8], magnitude_i[7:0]);
    cross_q       <= product8(magnitude_q[15:8], magnitude_q[7:0]);
    low_square_i  <= square8(magnitude_i[7:0]);
    low_square_q  <= square8(magnitude_q[7:0]);
  end

  // SQUARE AND MANTISSA
  // The high and low squares do not overlap, so the sum has four operands,
  // reduced by two rows of 3:2 compressors.
  logic [31:0] square_first;
  logic [31:0] square_second;
  logic [31:0] square_third;
  logic [31:0] square_fourth;
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [31:0] square_final_sum;
  logic [31:0] square_final_carry;
  logic [31:0] square;
  logic [7:0]  mantissa;

  assign square_first       = {high_square_i, low_square_i};
  assign square_second      = {high_square_q, low_square_q};
  assign square_third       = {7'd0, cross_i, 9'd0};
  assign square_fourth      = {7'd0, cross_q, 9'd0};
  assign square_sum         = square_first ^ square_second ^ square_third;
  assign square_carry       = (square_first & square_second | square_first & square_third | square_second & square_third) << 1;
  assign square_final_sum   = square_sum ^ square_carry ^ square_fourth;
  assign square_final_carry = (square_sum & square_carry | square_sum & square_fourth | square_carry & square_fourth) << 1;

  always_ff @(posedge clk) begin
    square   <= square_final_sum + square_final_carry;
    mantissa <= weight_mantissa[8*stage_subchannel[3] +: 8];
  end

  // WEIGHTING
  // The eight rows of square * mantissa are reduced to a carry-save pair in
  // one stage and added in the next.
  logic [39:0] weight_row [8];
  logic [39:0] level_1 [6];
  logic [39:0] level_2 [4];
  logic [39:0] level_3 [3];
  logic [39:0] product_sum;
  logic [39:0] product_carry;
  logic [39:0] product;
  logic [5:0]  exponent;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      weight_row[row] = mantissa[row] ? {8'd0, square} << row : 40'd0;
    end
  end

  assign {level_1[1], level_1[0]} = compress(weight_row[0], weight_row[1], weight_row[2]);
  assign {level_1[3], level_1[2]} = compress(weight_row[3], weight_row[4], weight_row[5]);
  assign level_1[4] = weight_row[6];
  assign level_1[5] = weight_row[7];
  assign {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
  assign {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
  assign {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
  assign level_3[2] = level_2[3];

  always_ff @(posedge clk) begin
    {product_carry, product_sum} <= compress(level_3[0], level_3[1], level_3[2]);
  end

  always_ff @(posedge clk) begin
    product  <= product_sum + product_carry;
    exponent <= weight_exponent[6*stage_subchannel[5] +: 6];
  end

  // SCALING
  logic [39:0] scaled;
  logic [11:0] term;

  assign scaled = product >> exponent;

  always_ff @(posedge clk) begin
    term <= |scaled[39:12] ? BRANCH_MAX : scaled[11:0];
  end

  // ACCUMULATION
  logic [12:0] total;

  assign total = {1'b0, metric} + {1'b0, term};

  always_ff @(posedge clk) begin
    if (stage_subchannel[7] == 2'd0) begin
      metric <= term;
    end else begin
      metric <= total[12] ? BRANCH_MAX : total[11:0];
    end
  end

endmodule
