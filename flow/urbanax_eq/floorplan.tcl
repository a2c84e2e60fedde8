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
set sram_area 0.0
set partition_area 0.0
set partitions 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master getName] eq "eq_partition"} {
    set partition_area [expr {$partition_area + $width * $height}]
    set partition_size [list $width $height]
    incr partitions
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $width * $height}]
    set sram_size [list $width $height]
    incr srams
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
lassign $partition_size partition_width partition_height
lassign $sram_size sram_width sram_height

# Utilization counts cells and SRAMs over the core less the partitions.
set aspect $::env(OUTLINE_ASPECT)
set core_area [expr {($cell_area + $sram_area) / $::env(START_UTILIZATION) + $partition_area}]
set core_height [expr {sqrt($core_area / $aspect)}]

# ROWS OF MACROS
# The partitions stand on the trunk strip and the SRAMs along the north edge,
# with a logic band between them. Where the utilization leaves too little
# room for either row, the outline grows at the same aspect.
set halo $::env(MACRO_ROWS_HALO_Y)
set band [expr {2 * $halo + 10 * $row_height}]
set stack [expr {$::env(TRUNK_STRIP_UM) + $partition_height + $band + $sram_height}]
set partition_row [expr {$partitions * $partition_width + ($partitions - 1) * $::env(PARTITION_CHANNEL_UM)}]
set sram_row [expr {$srams * $sram_width + $srams / 2 * 2 * $::env(MACRO_ROWS_HALO_X)}]
set fitting [expr {max($stack, max($partition_row, $sram_row) / $aspect)}]
if {$fitting > $core_height} {
  utl::warn FLW 902 [format "Outline grown from %.1f to %.1f um high to hold the macro rows." $core_height $fitting]
  set core_height $fitting
}

# The outline, not the core, keeps the aspect.
set margin $::env(CORE_MARGIN_UM)
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {($core_height + 2 * $margin) * $aspect}]
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set free [expr {$core_width * $core_height - $partition_area}]
utl::info FLW 903 [format "Outline: cells %.1f um2, SRAMs %.1f um2, partitions %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $sram_area $partition_area $core_width $core_height [expr {100.0 * ($cell_area + $sram_area) / $free}]]
