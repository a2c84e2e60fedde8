// Static two-input clock multiplexer for test clock selection.
module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,        // 1 selects clock1
  output logic clock_out
);

  logic select_n;

  INVx2_ASAP7_75t_R select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R mux_cell (
    .A1 (clock0),
    .A2 (select_n),
    .B1 (clock1),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
