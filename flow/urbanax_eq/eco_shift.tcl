# SHIFT HOLD ECO
# The routing stage repairs hold with the function constraints. In shift,
# every port is timed against the scan clock at a minimum delay of 0, where
# function gives the front-end ports 1,000 ps, and both trees carry the scan
# clock. OpenSTA reads one mode of this SDC in a session, so shift gets a
# session of its own. Its cells are legalized here, and eco_route.tcl
# marks the nets that it lists as changed for the global router.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/eco_util.tcl
set ::env(SIGNOFF_MODE) shift
eco_load $::env(ECO_INPUT) $::env(RESULTS_DIR)/5_4_eco_shift.spef
eco_report "shift before repair"

# Paths between registers are left to the function session, where the
# chains are timed with scan_en free. Here they would take hold buffers on
# data paths whose setup in function this session does not see.
set_false_path -hold -from [all_registers -clock_pins] -to [all_registers -data_pins]
eco_report "shift ports"

eco_snapshot
eco_step {repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN_PS) -max_buffer_percent 10 -skip_buffer_removal -verbose}
eco_legalize
eco_report "shift after repair"

set nets [eco_changed_nets]
set listing [open $::env(RESULTS_DIR)/5_4_eco_shift.nets w]
foreach net $nets {
  puts $listing [$net getName]
}
close $listing
utl::report "ECO: [llength [eco_changed]] cells and [llength $nets] nets changed in shift"
write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
