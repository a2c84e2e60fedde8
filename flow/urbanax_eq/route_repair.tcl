# REPAIR AHEAD OF DETAILED ROUTING
# Setup is repaired once the branches are balanced on the global routes.
# In the global routing session, repair after the balancing's incremental
# routing stopped on the parasitics (EST-0104) and then crashed the router,
# so it runs here, in a fresh session, and the design is routed globally
# again as a whole before detailed routing starts.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source $::env(PROJECT_DIR)/flow/urbanax_eq/flow_exceptions.tcl
source $::env(FASTROUTE_TCL)

# Hold waits for the detailed routes (route_eco.tcl). With the global routes
# as the live source of parasitics, every hold buffer took an incremental
# route and a legalization, and 80 of about 2,000 endpoints took 15 minutes.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# LEGAL SITES FOR REPAIR BUFFERS
# Repair puts a buffer on a long net where the net runs, which can be over a
# partition or on the core's north edge above the ring SRAMs, beyond every
# row. Such a cell first goes to the nearest free site.
source $::env(PROJECT_DIR)/flow/urbanax_eq/place_near.tcl
rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set stranded [expr {[$box yMax] > [$core yMax] || [$box xMax] > [$core xMax] ||
                        [$box yMin] < [$core yMin] || [$box xMin] < [$core xMin]}]
    foreach macro $macros {
      if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] &&
          [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
        set stranded 1
      }
    }
    if {$stranded} {
      place_near $inst [$box xMin] [expr {min([$box yMin], [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  utl::report "Repair: $moved cells taken off the macros before legalizing"
  uplevel 1 [list flow_detailed_placement {*}$args]
}

proc repair_step {command} {
  if {[catch {uplevel #0 $command} message]} {
    utl::warn FLW 940 "Repair: $command stopped: $message"
  }
}

# SLEW AND FANOUT
# On global-route parasitics repair_design legalizes each buffer as it goes,
# and in run 14 it stopped near its end at a wire buffer on the
# core's north edge (DPL-0036), leaving a 47-load net with 234 ps of slew on
# the worst setup path. It therefore runs on the estimate from placement,
# stranded cells are taken to a free site, and the design is routed
# globally before setup is repaired.
set routing_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
estimate_parasitics -placement
repair_step repair_design_helper
detailed_placement
global_route {*}$routing_args
estimate_parasitics -global_routing
report_worst_slack -max

# SETUP
repair_step {repair_timing_helper -setup}
detailed_placement
check_placement

# GLOBAL ROUTING AGAIN
global_route {*}$routing_args
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
