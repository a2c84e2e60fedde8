# REPAIR AHEAD OF DETAILED ROUTING
# Timing is repaired once the branches are balanced on the global routes.
# In the global routing session, repair after the balancing's incremental
# routing stopped on the parasitics (EST-0104) and then crashed the router,
# so it runs here, in a fresh session, and the design is routed globally
# again as a whole before detailed routing starts.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source $::env(PROJECT_DIR)/flow/urbanax_eq/flow_exceptions.tcl
source $::env(FASTROUTE_TCL)

proc repair_parasitics {} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    utl::warn FLW 942 "Repair: no global route parasitics ($message), placement parasitics used"
    estimate_parasitics -placement
  }
}

proc repair_step {command} {
  if {[catch {uplevel #0 $command} message]} {
    utl::warn FLW 940 "Repair: $command stopped on the global routes: $message"
    estimate_parasitics -placement
    if {[catch {uplevel #0 $command} message]} {
      utl::warn FLW 941 "Repair: $command stopped on placement parasitics: $message"
    }
  }
}

repair_parasitics
report_worst_slack -max
report_worst_slack -min
repair_step repair_design_helper
repair_step {repair_timing_helper -setup}
repair_step {repair_timing_helper -hold -max_buffer_percent 40}
detailed_placement
check_placement

# GLOBAL ROUTING AGAIN
global_route {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
