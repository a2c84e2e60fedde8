// Reset synchronizer, asserted at once and released after two clock edges.
module reset_sync (
  input  logic clock,
  input  logic reset_n,       // asynchronous, active low
  input  logic hold,          // synchronous, keeps the output in reset
  input  logic test_mode,
  output logic reset_n_sync
);

  logic stage1_n;             // high while the first stage is in reset
  logic released;

  // STAGES
  // The first stage is cleared and the second is set, so that the inverting
  // outputs of the kit cell give an active-low reset without extra gates.
  DFFASRHQNx1_ASAP7_75t_R stage1_reg (
    .CLK    (clock),
    .D      (~hold),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R stage2_reg (
    .CLK    (clock),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (released)
  );

  // TEST BYPASS
  assign reset_n_sync = test_mode ? reset_n : released;

endmodule
