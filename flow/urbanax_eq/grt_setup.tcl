# SLEW, FANOUT AND SETUP ON THE GLOBAL ROUTES
# The first session of the repair stage after global routing (flow.mk,
# grt-repair-top), on the balanced global routes. In the global routing
# session, repair after the balancing's incremental routing stopped on the
# parasitics (EST-0104) and then crashed the router, so it runs in a fresh
# session. The sessions of eco_timing.tcl follow on its result, with hold in
# shift and in function, before the routing stage.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_INPUT)] 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/urbanax_eq/route_env.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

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
write_db $::env(ECO_OUTPUT)
