# SLEW ON THE ROUTED PARTITION
# The stock flow repairs slew on placement and global-route estimates
# without a margin. Sign-off's extraction of run 20's routes read 4 pins
# over the 0.32 ns limit at SS (0.347 ns at the metric bank) and 11 at FF,
# so slew and capacitance are repaired once more on the extracted routes
# (eco_extract.tcl, a session of its own), at both corners and with a
# margin, and the design is routed again (eco_reroute.tcl, flow.mk).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/eco_util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
eco_report "slew on [join $::env(CORNERS) {, }] before repair"
report_check_types -max_slew -max_capacitance -violators

# A resize on routed wires calls the global router, whose incremental
# window must be open (runs/18_grt_repair.rst, the third round's crash).
source $::env(FASTROUTE_TCL)
global_route -start_incremental
eco_snapshot
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_CAP_MARGIN_PCT) -verbose
eco_legalize
eco_report "slew after repair"
report_check_types -max_slew -max_capacitance -violators

# CHANGED NETS
set block [ord::get_db_block]
set nets [eco_changed_nets]
set listing [open [file rootname $::env(ECO_OUTPUT)].nets w]
foreach net $nets {
  puts $listing [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $listing
global_route -end_incremental
utl::report "ECO: [llength [eco_changed]] cells and [llength $nets] nets changed"
write_db $::env(ECO_OUTPUT)
