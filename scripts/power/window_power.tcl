foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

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
  read_saif -scope $scope $saif
  report_activity_annotation > $report.annotation
  report_power -format json > $report
}
