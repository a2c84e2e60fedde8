`verilator_config
tracing_off -file "*/tb/urbanax_eq_tb.sv"
tracing_off -file "*/tb/urbanax_eq_tb_pkg.sv"
// Inlined into the untraced testbench, the top would lose its nets' trace.
no_inline -module "urbanax_eq"
