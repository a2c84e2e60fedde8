// Simulation model of the kit's inverting flip-flop, with non-blocking update.
module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
