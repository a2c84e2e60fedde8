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
source $::env(PROJECT_DIR)/flow/urbanax_eq/grt_partitions.tcl

# The routing stage's own script sets neither the cells barred from use nor
# the placer's padding, which the global routing stage sets.
set_dont_use $::env(DONT_USE_CELLS)
# The stage erases the padding's variable after this hook, so route_eco.tcl
# reads it from here.
set ::route_detail_pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $::route_detail_pad -right $::route_detail_pad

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
# and stranded cells are taken to a free site.
#
# The global routes stay: only the nets that a step changes are routed
# again (incremental routing). In run 14 a full global route after the setup
# repair took setup from -35.4 ps, as the repair left it on its own routes,
# back to -136.5 ps, since every long net took a new path round the
# partitions and SRAMs.
estimate_parasitics -placement
global_route -start_incremental
repair_step repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max

# SETUP
# On global-route parasitics the resizer routes each changed net again
# itself.
repair_step {repair_timing_helper -setup}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
