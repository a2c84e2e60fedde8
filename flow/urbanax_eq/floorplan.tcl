# SCAN FLOPS
# The flops are replaced ahead of the outline, so that it is judged with them.
source $::env(PROJECT_DIR)/flow/scan.tcl
scan_swap

# OUTLINE
# The outline is fixed in config.mk at RTL freeze. Here it is only reported
# against the plan's utilization: standard cells and SRAMs over the core less
# the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "eq_partition"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $::env(CORE_AREA) x0 y0 x1 y1
set free [expr {($x1 - $x0) * ($y1 - $y0) - $partition_area}]
utl::info FLW 903 [format "Outline: cells %.1f um2, SRAMs %.1f um2, partitions %.1f um2, core %.3f x %.3f um, utilization %.1f%% (plan %.0f%%)" \
  $cell_area $sram_area $partition_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
  [expr {100.0 * ($cell_area + $sram_area) / $free}] [expr {100.0 * $::env(PLAN_UTILIZATION)}]]
