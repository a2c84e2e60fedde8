# SESSION SETTINGS FOR REPAIR ON THE GLOBAL ROUTES AND FOR ROUTING
# Sourced by grt_setup.tcl, the first session of the repair stage after
# global routing, and by route_repair.tcl, the routing stage's hook before
# detailed routing, whose session also runs route_eco.tcl after it.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source $::env(PROJECT_DIR)/flow/urbanax_eq/flow_exceptions.tcl
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/urbanax_eq/grt_partitions.tcl

# The routing stage's own script sets neither the cells barred from use nor
# the placer's padding, which the global routing stage sets.
set_dont_use $::env(DONT_USE_CELLS)
# The routing stage erases the padding's variable after its hook, so
# route_eco.tcl reads it from here.
set ::route_detail_pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $::route_detail_pad -right $::route_detail_pad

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

