# FUNCTION ECO AND ROUTING
# Runs after eco_shift.tcl on its database. Slew, setup and hold are
# repaired here with the function constraints on the extracted routes, with
# explicit margins, since the routing stage's own repair runs without them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/eco_util.tcl
eco_load $::env(RESULTS_DIR)/5_4_eco_shift.odb $::env(RESULTS_DIR)/5_4_eco.spef
source $::env(PROJECT_DIR)/flow/urbanax_eq/flow_exceptions.tcl
eco_report "function before repair"

set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/urbanax_eq/grt_partitions.tcl
global_route -start_incremental

# SHIFT SESSION'S NETS
# Reconnecting their pins marks them for the incremental router.
set shift_nets {}
set listing [open $::env(RESULTS_DIR)/5_4_eco_shift.nets]
foreach name [split [string trim [read $listing]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "ECO: net $name of the shift session is missing"
  }
  lappend shift_nets $net
}
close $listing
foreach net $shift_nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}

# FUNCTION REPAIR
eco_snapshot
source $::env(PROJECT_DIR)/flow/urbanax_eq/eco_clock.tcl
eco_step {repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -verbose}
eco_step {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -max_buffer_percent 10 -verbose}
eco_step {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -skip_buffer_removal -max_buffer_percent 10 -verbose}
eco_legalize
eco_report "function after repair"

# ROUTING
set nets [dict create]
foreach net [concat $shift_nets [eco_changed_nets]] {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $nets] nets changed"
global_route -end_incremental

# In a fresh session the detailed router takes every net as new and routes
# it over its old wires (run 11: 498,178 violations at 30% of the first
# pass). Every signal net is therefore routed again from its guides, which
# the incremental global routing kept for the nets that did not change.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$arguments
if {![design_is_routed]} {
  utl::error FLW 962 "ECO: the design has unrouted nets"
}
global_connect
write_db $::env(ECO_OUTPUT)
