# TOP LEVEL TIMING MODEL
# One session writes one corner, because with several corners loaded every
# view gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
set ::env(ABSTRACT_VIEW) 1
read_sdc $::env(LEVEL_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(HANDOFF_LIB)
