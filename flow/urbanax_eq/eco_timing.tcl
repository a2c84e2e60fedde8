# TIMING ECO ON THE ROUTED TOP
# Setup and then hold are repaired on the routed layout's extracted
# parasitics at both corners. The new and resized cells are legalized and
# globally routed, every signal wire is taken off with the guides kept, and
# the result replaces the global routing stage, so that the flow's own
# detailed routing and final stages run again on it. Detailed routing on a
# routed database in the same session rerouted everything anyway, and on the
# partition it ended in broken nets, so the flow's stage is used instead.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source $::env(PROJECT_DIR)/flow/urbanax_eq/flow_exceptions.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_timing.spef
read_spef $::env(RESULTS_DIR)/6_eco_timing.spef
report_worst_slack -max
report_worst_slack -min
if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
  utl::report "ECO: nothing to repair"
  exit
}

# REPAIR
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach step {setup hold} {
  if {[catch {repair_timing_helper -$step -max_buffer_percent 40} message]} {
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
utl::report "ECO: $changed new or resized cells"

# HAND-OFF TO DETAILED ROUTING
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
