# LITE TREE ROOT NAME
# Run 8's tree stage left the lite tree's root net named lite_clk_out after
# the pin moved to a buffer of its own, so the written netlist joined the
# root to the pin and closed a loop through the lite tree. The net is renamed
# in the final database, and the netlist, DEF and parasitics are written
# again as the final report writes them. Where the tree stage already named
# the root lite_clock_root, nothing changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set port_net [[$block findBTerm lite_clk_out] getNet]
set root_net [$block findNet lite_clk_out]
if {$root_net eq "NULL" || $root_net eq $port_net} {
  utl::report "ECO: the lite tree's root is already apart from the pin"
  exit
}
$root_net rename lite_clock_root
utl::report "ECO: lite tree root renamed to lite_clock_root"

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
