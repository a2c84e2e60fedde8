# TOP TREE ON THE PLACED TOP
# The trunk and the planned levels as the flow's tree stage builds them, the
# tree builder's leaves, the balancing trims, then a global route, whose
# parasitics are written for the reports of both modes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
estimate_parasitics -placement
detailed_placement

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Global routing, then the balancing that the routing stage's hook runs on
# the global routes.
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/urbanax_eq/grt_partitions.tcl
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file [file dirname $::env(TRIAL_ODB)]/congestion.rpt
estimate_parasitics -global_routing
if {$::env(TRIAL_BALANCE)} {
  source $::env(PROJECT_DIR)/flow/urbanax_eq/flow_exceptions.tcl
  set ::balance_stage route
  global_route -start_incremental
  source $::env(CLOCK_BALANCE_TCL)
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing -spef_file $::env(TRIAL_SPEF)
write_db $::env(TRIAL_ODB)
