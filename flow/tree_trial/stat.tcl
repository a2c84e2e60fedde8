# LATENCY OF EVERY FLOP
# The tree of a trial database at the slow corner, with wires estimated from
# placement and the clock routed on M5.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(TRIAL_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

set values {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 940 "Trial: no clock reaches [$inst getName]."
  }
  lappend values [expr {[$path arrival] * 1e12}]
}
set values [lsort -real $values]
set count [llength $values]
set sum 0.0
foreach value $values {
  set sum [expr {$sum + $value}]
}
puts [format "TRIAL %s flops %d min %.1f p5 %.1f mean %.1f p95 %.1f max %.1f ps" $::env(TRIAL_NAME) $count \
  [lindex $values 0] [lindex $values [expr {$count / 20}]] [expr {$sum / $count}] \
  [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
