`verilator_config
// The testbench is left out of the trace by scope. A tracing_off by file
// would also drop every net of the top, since a scope takes its trace flag
// from the line of its instance. The later rule wins.
tracing_off -scope "urbanax_eq_tb*"
tracing_on -scope "urbanax_eq_tb.dut*"
tracing_off -file "*/tb/urbanax_eq_tb_pkg.sv"

// With the top's nets traced, version 5.046 stops in V3Localize on a
// testbench signal. Public testbench signals are not localized.
public_flat_rd -module "urbanax_eq_tb" -var "*"
