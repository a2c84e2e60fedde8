set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "func"} {
  create_clock -name eq_clk -period 1111.1 [get_ports eq_clk]
  set_clock_uncertainty -setup 35 [get_clocks eq_clk]
  set_clock_uncertainty -hold 8 [get_clocks eq_clk]
  set port_clock eq_clk
} else {
  create_clock -name scan_clk -period 10000 [get_ports eq_clk]
  set_clock_uncertainty -setup 100 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
  set port_clock scan_clk
}

# TEST MODE
# scan_en is 0 in function and 1 in shift, as the top level drives it. The
# flow leaves it free, so that the chains' shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# DERATES
# The SRAMs have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# DRIVERS AND LOADS
# Views for the top level are written without drivers, because
# write_timing_model would fold the clock driver into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The top level keeps 55% of the period outside on both sides, since its
# register bus crosses the channel to the partition pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
if {$mode eq "func"} {
  set budget 612
} else {
  set budget 2000
}
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
