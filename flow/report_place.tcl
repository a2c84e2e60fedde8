# PLACED TIMING
# Setup is worst at the slow corner and hold at the fast one, so the worst
# figures over both corners stand for those corners.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew fanout} -digits 1 >> $report
utl::info FLW 901 "Placed timing written to $report"
