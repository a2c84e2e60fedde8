`verilator_config
tracing_off -file "*/tb/urbanax_eq_tb.sv"
tracing_off -file "*/tb/urbanax_eq_tb_pkg.sv"
