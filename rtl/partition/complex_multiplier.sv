// Complex product of 16-bit operands in three stages, one result a cycle.
module complex_multiplier #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [15:0]   a_re,
  input  logic signed [15:0]   a_im,
  input  logic signed [15:0]   b_re,
  input  logic signed [15:0]   b_im,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [32:0]   product_re,
  output logic signed [32:0]   product_im
);

  logic [2:0]           valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [3];

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    tag_pipe[1] <= tag_pipe[0];
    tag_pipe[2] <= tag_pipe[1];
  end

  assign out_valid = valid_pipe[2];
  assign out_tag   = tag_pipe[2];

  // REAL AND IMAGINARY PARTS
  dot_multiplier u_real (
    .clk      (clk),
    .subtract (1'b1),
    .x0       (a_re),
    .y0       (b_re),
    .x1       (a_im),
    .y1       (b_im),
    .result   (product_re)
  );

  dot_multiplier u_imaginary (
    .clk      (clk),
    .subtract (1'b0),
    .x0       (a_re),
    .y0       (b_im),
    .x1       (a_im),
    .y1       (b_re),
    .result   (product_im)
  );

endmodule
