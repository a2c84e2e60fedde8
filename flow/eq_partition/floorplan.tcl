# SCAN FLOPS
# The flops are replaced ahead of the outline, so that it is judged with them.
source $::env(PROJECT_DIR)/flow/scan.tcl
scan_swap

# OUTLINE
# The outline is fixed in config.mk at RTL freeze. Here it is only reported
# against the plan's utilization, standard cells and SRAMs over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
utl::report [format "Outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%% (plan %.0f%%)" \
  $cell_area $macro_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
  [expr {100.0 * $utilization}] [expr {100.0 * $::env(PLAN_UTILIZATION)}]]
