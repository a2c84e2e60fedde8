# BEFORE DETAILED ROUTING
# Slew, setup and hold are repaired on the global routes in the stage
# before (grt_setup.tcl, then the sessions of eco_timing.tcl), so this hook
# sets up the session for route_eco.tcl and reports where routing starts.
source $::env(PROJECT_DIR)/flow/urbanax_eq/route_env.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
