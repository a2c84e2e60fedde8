# SCAN FLOPS
# The flops are replaced ahead of the outline, so that it is sized with them.
source $::env(PROJECT_DIR)/flow/scan.tcl
scan_swap

# OUTLINE FROM THE SYNTHESIZED NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
set stack_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set stack_height [expr {$stack_height + $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# The core keeps the planned shape, but never gets lower than the SRAM
# column on its east side.
set area [expr {($cell_area + $macro_area) / $::env(START_UTILIZATION)}]
set gap $::env(MACRO_ROWS_HALO_Y)
set core_height [expr {max(sqrt($area / $::env(OUTLINE_ASPECT)), $stack_height + $gap)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($area / $core_height / $site_width) * $site_width}]

set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
