foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# CLOCK
# Power needs no timing, and every pin takes its traced rate, so the only
# clock is a virtual one that scales the traced toggles to a cycle. A real
# clock would give its pins its own rate even where a gate stopped it.
set_cmd_units -time ns
create_clock -name window -period $::env(POWER_PERIOD_NS)

# ONE REPORT PER WINDOW AND INSTANCE
foreach {scope saif report} $::env(POWER_RUNS) {
  puts "window $saif, scope $scope"
  set activity $report.activity.tcl
  exec python3 $::env(POWER_SCRIPTS)/window_report.py activity --scope $scope \
    --clock window --period-ns $::env(POWER_PERIOD_NS) --out $activity $saif
  source $activity
  puts "window $saif: $::window_missing nets of the trace not in the netlist"
  report_activity_annotation > $report.annotation
  report_power -format json > $report
}
