# VIEWS FOR THE TOP LEVEL
# One session writes one corner, because with several corners loaded every
# view gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stem $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stem.odb

set stage [string index $stem 0]
set ::clock_tree_built [expr {$stage >= 4}]
set ::env(ABSTRACT_VIEW) 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
# The abstract obstructs the whole outline on every layer that the partition
# uses. Bloated from the routed shapes alone, it followed each stage's
# routing into the core margins, and run 9's top, routed against the tree
# stage's abstract, ran wires over the final routing there (one LVS short).
set block [ord::get_db_block]
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
