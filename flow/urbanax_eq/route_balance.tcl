# BALANCING AND REPAIR ON THE GLOBAL ROUTES
# The tree stage balances the top tree's branches, the regional gates, the
# ring SRAMs and the dfe_clk tree on wires estimated from placement. In run 9
# the routed ring read trees then ended about 100 ps after the ungated
# registers, and the SRAMs 70 ps earlier than planned, so that the SRAMs'
# read registers missed hold by 92 ps. The same balancing therefore runs
# again here on the global routes' parasitics, and timing is repaired after
# it, at the start of detailed routing (route_repair.tcl).
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
source $::env(PROJECT_DIR)/flow/urbanax_eq/flow_exceptions.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/grt_partitions.tcl

set ::balance_stage route
global_route -start_incremental
source $::env(CLOCK_BALANCE_TCL)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_guides $::env(RESULTS_DIR)/route.guide
