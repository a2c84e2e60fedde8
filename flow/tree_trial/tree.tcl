# TREE ON THE PLACED PARTITION
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TRIAL_PRE)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(TRIAL_CTS_ARGS) ne ""} {
  set ::env(CTS_ARGS) $::env(TRIAL_CTS_ARGS)
}
clock_tree_synthesis {*}$::env(CTS_ARGS)

# POST-TREE STEPS AND GLOBAL ROUTE
# With TRIAL_SPEF set, the trial goes on as the flow's tree stage does and
# writes the global route's parasitics. Timing repair is left out, because
# it changes no clock net and takes most of the stage's time.
if {[info exists ::env(TRIAL_SPEF)]} {
  estimate_parasitics -placement
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  proc repair_timing_helper {args} {
    utl::report "Trial: repair_timing_helper $args left out"
  }
  source $::env(POST_CTS_TCL)
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing -spef_file $::env(TRIAL_SPEF)
}
write_db $::env(TRIAL_ODB)
