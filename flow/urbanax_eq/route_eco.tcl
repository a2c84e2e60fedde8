# HOLD AND SETUP ECO ON THE DETAILED ROUTES
# Once routed, the layout is extracted and timing is repaired on those
# parasitics, both corners loaded and the flow's hold exceptions applied.
# Nets that the repair changes are routed in the same session, as after
# antenna repair, so that only they are routed again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source $::env(PROJECT_DIR)/flow/urbanax_eq/flow_exceptions.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
report_worst_slack -max
report_worst_slack -min
# The detailed routes before the repair, kept for a repair run by hand if
# this script stops: the stage writes no database when a hook fails.
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  set block [ord::get_db_block]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
  }
  # On a routed database the repair only sizes and buffers. A clone move
  # with the incremental router open ended OpenROAD on signal 11 in a
  # rebuild from a clean checkout, four iterations after the clone, while
  # the ECO rounds, which never clone, pin-swap or remove buffers, ran four
  # times on routed databases without a fault.
  source $::env(FASTROUTE_TCL)
  source $::env(PROJECT_DIR)/flow/urbanax_eq/grt_partitions.tcl
  # As in the ECO rounds: the cells barred from use, and the strongest hold
  # cell only.
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use $::env(ECO_HOLD_CELLS)
  set_placement_padding -global -left $::route_detail_pad -right $::route_detail_pad
  global_route -start_incremental
  set routed_moves {-skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
  foreach step {setup hold} {
    if {[catch {repair_timing_helper -$step -max_buffer_percent 40 {*}$routed_moves} message]} {
      utl::warn FLW 950 "ECO: $step repair stopped: $message"
    }
  }

  # Only new and resized cells move in legalization.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [lindex [dict get $existing $name] 0] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name]} {
      $inst setPlacementStatus [lindex [dict get $existing $name] 1]
    }
  }
  check_placement
  global_route -end_incremental
  utl::report "ECO: $changed new or resized cells routed again"
  detailed_route {*}$::all_args
}
