// Two-stage synchronizer for level signals and Gray codes.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The stages are kit cells so that the constraints can find them by name.
  // Each stage inverts, so two stages give the input polarity back.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : bit_sync
    logic stage1_n;

    DFFHQNx1_ASAP7_75t_R stage1_reg (
      .CLK (clock),
      .D   (data_in[bit_index]),
      .QN  (stage1_n)
    );

    DFFHQNx1_ASAP7_75t_R stage2_reg (
      .CLK (clock),
      .D   (stage1_n),
      .QN  (data_out[bit_index])
    );
  end

endmodule
