// Test clock muxes, the lite clock divider, regional gates and reset synchronizers.
module clock_reset
  import urbanax_pkg::*;
(
  // PORTS
  input  logic                  core_clk,
  input  logic                  dfe_clk,
  input  logic                  scan_clk,
  input  logic                  test_mode,
  input  logic                  core_rst_n,
  input  logic                  lite_rst_n,
  input  logic                  dfe_rst_n,

  // CLOCKS
  output logic                  core_clock,
  output logic                  lite_clock,
  output logic                  dfe_clock,
  output logic [PARTITIONS-1:0] eq_clock,
  output logic                  lite_rise_cycle,    // core cycle that begins at a lite_clk edge

  // REGIONAL GATES
  input  logic [PARTITIONS-1:0] gate_request,
  output logic [PARTITIONS-1:0] gate_enable,

  // RESETS
  output logic                  core_reset_n,
  output logic                  lite_reset_n,
  output logic                  dfe_reset_n,
  output logic                  core_reset_dfe_n,   // core reset seen on dfe_clk
  output logic                  fifo_write_clear_n,
  output logic                  fifo_read_clear_n
);

  // CORE CLOCK
  clock_mux u_core_mux (
    .clock0    (core_clk),
    .clock1    (scan_clk),
    .select    (test_mode),
    .clock_out (core_clock)
  );

  // FRONT-END CLOCK
  clock_mux u_dfe_mux (
    .clock0    (dfe_clk),
    .clock1    (scan_clk),
    .select    (test_mode),
    .clock_out (dfe_clock)
  );

  // CORE RESET
  reset_sync u_core_reset_sync (
    .clock        (core_clock),
    .reset_n      (core_rst_n),
    .hold         (1'b0),
    .test_mode    (test_mode),
    .reset_n_sync (core_reset_n)
  );

  // LITE DIVIDER
  // The divider stops only while both resets are asserted, so that a core
  // reset alone leaves lite_clk running for a register access in flight. It
  // is also held cleared while test_mode is 1, with the phase register below,
  // so that a scan pattern cannot leave the two apart.
  logic lite_reset_core_n;
  logic reset_clear;          // both resets asserted
  logic divider_clear;
  logic lite_divider;
  logic lite_phase;

  reset_sync u_lite_core_reset_sync (
    .clock        (core_clock),
    .reset_n      (lite_rst_n),
    .hold         (1'b0),
    .test_mode    (test_mode),
    .reset_n_sync (lite_reset_core_n)
  );

  assign reset_clear   = ~core_reset_n & ~lite_reset_core_n;
  assign divider_clear = reset_clear | test_mode;

  always_ff @(posedge core_clock) begin
    if (divider_clear) begin
      lite_divider <= 1'b0;
    end else begin
      lite_divider <= ~lite_divider;
    end
  end

  // Core-domain phase register. It toggles in step with the divider from the
  // same clear, on the top tree, and never samples the divider, whose clock
  // pin is the root of lite_clk. It is high in the core cycle that begins at
  // a rising lite_clk edge. In test mode both trees run on scan_clk, so every
  // core cycle begins at a lite edge.
  always_ff @(posedge core_clock) begin
    if (divider_clear) begin
      lite_phase <= 1'b0;
    end else begin
      lite_phase <= ~lite_phase;
    end
  end

  assign lite_rise_cycle = lite_phase | test_mode;

  // PHASE CHECK
  // The two start apart at power-up until their first common clear, and a
  // scan pattern may load them apart, until the test-mode clear brings them
  // together at the first capture edge. The check starts at the first clear
  // and is off in test mode.
  // synthesis translate_off
  bit phase_cleared = 1'b0;

  always @(posedge core_clock) begin
    if (divider_clear) phase_cleared <= 1'b1;
  end

  lite_phase_agrees: assert property (@(posedge core_clock) disable iff (test_mode || !phase_cleared) lite_phase == lite_divider);
  // synthesis translate_on

  clock_mux u_lite_mux (
    .clock0    (lite_divider),
    .clock1    (scan_clk),
    .select    (test_mode),
    .clock_out (lite_clock)
  );

  // LITE RESET
  // lite_clk is stopped while both resets are asserted, so the lite registers
  // see no edge during that reset. The synchronizer is therefore held in reset
  // until two core cycles after the divider restarts, so the lite registers
  // are cleared by the first lite edges. The hold is synchronous, so the port
  // alone drives the asynchronous clear.
  logic [1:0] lite_restart;   // divider clear delayed by one and two core cycles
  logic       lite_hold;

  always_ff @(posedge core_clock) begin
    lite_restart <= {lite_restart[0], reset_clear};
  end

  assign lite_hold = reset_clear | (|lite_restart);

  reset_sync u_lite_reset_sync (
    .clock        (lite_clock),
    .reset_n      (lite_rst_n),
    .hold         (lite_hold),
    .test_mode    (test_mode),
    .reset_n_sync (lite_reset_n)
  );

  // FRONT-END FIFO RESETS
  // The write side is cleared by either reset. The read side follows the write
  // side through an asynchronously set synchronizer, so it is cleared at once
  // and released two core edges after the write side.
  logic write_clear_core_n;

  reset_sync u_dfe_reset_sync (
    .clock        (dfe_clock),
    .reset_n      (dfe_rst_n),
    .hold         (1'b0),
    .test_mode    (test_mode),
    .reset_n_sync (dfe_reset_n)
  );

  reset_sync u_core_dfe_reset_sync (
    .clock        (dfe_clock),
    .reset_n      (core_rst_n),
    .hold         (1'b0),
    .test_mode    (test_mode),
    .reset_n_sync (core_reset_dfe_n)
  );

  assign fifo_write_clear_n = dfe_reset_n & core_reset_dfe_n;

  reset_sync u_fifo_read_reset_sync (
    .clock        (core_clock),
    .reset_n      (fifo_write_clear_n),
    .hold         (1'b0),
    .test_mode    (test_mode),
    .reset_n_sync (write_clear_core_n)
  );

  assign fifo_read_clear_n = core_reset_n & write_clear_core_n;

  // REGIONAL GATES
  // The enable registers stand in the hub, clocked later than the gates, and
  // reach them through an inverter and repair buffers with no other logic.
  always_ff @(posedge core_clock) begin
    gate_enable <= gate_request | {PARTITIONS{~core_reset_n}};
  end

  clock_gate u_eq_gate0 (
    .clock       (core_clock),
    .enable      (gate_enable[0]),
    .test_enable (test_mode),
    .gated_clock (eq_clock[0])
  );

  clock_gate u_eq_gate1 (
    .clock       (core_clock),
    .enable      (gate_enable[1]),
    .test_enable (test_mode),
    .gated_clock (eq_clock[1])
  );

  clock_gate u_eq_gate2 (
    .clock       (core_clock),
    .enable      (gate_enable[2]),
    .test_enable (test_mode),
    .gated_clock (eq_clock[2])
  );

  clock_gate u_eq_gate3 (
    .clock       (core_clock),
    .enable      (gate_enable[3]),
    .test_enable (test_mode),
    .gated_clock (eq_clock[3])
  );

endmodule
