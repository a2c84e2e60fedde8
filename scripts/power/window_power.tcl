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

# ONE REPORT PER WINDOW AND INSTANCE
foreach {scope saif report} $::env(POWER_RUNS) {
  puts "window $saif, scope $scope"
  read_sdc $::env(POWER_SDC)
  set activity $report.activity.tcl
  exec python3 $::env(POWER_SCRIPTS)/window_report.py activity --scope $scope \
    --clock $::env(POWER_CLOCK) --period-ns $::env(POWER_PERIOD_NS) --out $activity $saif
  source $activity
  puts "window $saif: $::window_missing nets of the trace not in the netlist"

  # Clock pins take their clock's own rate, even where a gate stopped the
  # clock during the window. Without the clocks they keep the traced rate.
  delete_clock [all_clocks]
  report_activity_annotation > $report.annotation
  report_power -format json > $report
}
