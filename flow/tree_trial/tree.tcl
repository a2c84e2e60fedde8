# TREE ON THE PLACED PARTITION
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TRIAL_PRE)
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(TRIAL_CTS_ARGS) ne ""} {
  set ::env(CTS_ARGS) $::env(TRIAL_CTS_ARGS)
}
clock_tree_synthesis {*}$::env(CTS_ARGS)
write_db $::env(TRIAL_ODB)
