# PARASITICS FOR AN ECO SESSION
# Extraction rewrites every routed wire in its own order, which the detailed
# router then no longer takes as the net's existing route, so it is run in
# a session of its own whose database is not kept.
# With ECO_PARASITICS set to global_routing, the database has global routes
# only (the repair stage before detailed routing), and the session writes
# their estimate instead.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_equals ECO_PARASITICS global_routing]} {
  estimate_parasitics -global_routing -spef_file $::env(ECO_SPEF)
  if {![file exists $::env(ECO_SPEF)]} {
    utl::error FLW 973 "ECO: no parasitics written to $::env(ECO_SPEF)"
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
}
