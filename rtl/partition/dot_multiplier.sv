// Three-stage x0*y0 + x1*y1 or x0*y0 - x1*y1 on signed 16-bit operands.
module dot_multiplier (
  input  logic               clk,
  input  logic               subtract,
  input  logic signed [15:0] x0,
  input  logic signed [15:0] y0,
  input  logic signed [15:0] x1,
  input  logic signed [15:0] y1,
  output logic signed [32:0] result
);

  logic [15:0] x0_q;
  logic [15:0] y0_q;
  logic [15:0] x1_q;
  logic [15:0] y1_q;
  logic [1:0]  subtract_pipe;

  logic [32:0] sum0;
  logic [32:0] carry0;
  logic [32:0] sum1;
  logic [32:0] carry1;
  logic [32:0] sum0_q;
  logic [32:0] carry0_q;
  logic [32:0] sum1_q;
  logic [32:0] carry1_q;

  // OPERANDS
  always_ff @(posedge clk) begin
    x0_q          <= x0;
    y0_q          <= y0;
    x1_q          <= x1;
    y1_q          <= y1;
    subtract_pipe <= {subtract_pipe[0], subtract};
  end

  // PRODUCTS
  multiplier_tree u_tree0 (
    .a     (x0_q),
    .b     (y0_q),
    .sum   (sum0),
    .carry (carry0)
  );

  multiplier_tree u_tree1 (
    .a     (x1_q),
    .b     (y1_q),
    .sum   (sum1),
    .carry (carry1)
  );

  // A subtracted product is stored with both carry-save halves inverted, and
  // the combine adds the missing 2.
  always_ff @(posedge clk) begin
    sum0_q   <= sum0;
    carry0_q <= carry0;
    sum1_q   <= sum1 ^ {33{subtract_pipe[0]}};
    carry1_q <= carry1 ^ {33{subtract_pipe[0]}};
  end

  // COMBINE
  always_ff @(posedge clk) begin
    result <= sum0_q + carry0_q + sum1_q + carry1_q + {31'd0, subtract_pipe[1], 1'b0};
  end

endmodule
