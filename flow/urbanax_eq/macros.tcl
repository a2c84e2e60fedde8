set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macro corners stay on a grid that holds the M5 tracks of the partition pins,
# the M4 tracks of the SRAM pins and the placement sites.
set grid 0.432

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "eq_partition"} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {[string match fakeram* $master]} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $partitions] != 4 || [llength $srams] != 8} {
  utl::error FLW 904 "Expected 4 partitions and 8 ring SRAMs, found [llength $partitions] and [llength $srams]."
}
set partitions [lsort -dictionary -index 0 $partitions]
set srams [lsort -dictionary -index 0 $srams]

# PARTITION ROW
# The partitions stand on the trunk strip in instance order from west to
# east, centred on the core_clk pin, with channels no wider than planned.
set master [[lindex $partitions 0 1] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set step [expr {floor(($width + $::env(PARTITION_CHANNEL_UM)) / $grid) * $grid}]
set row [expr {3 * $step + $width}]
set x [expr {round((($core_left + $core_right) / 2 - $row / 2) / $grid) * $grid}]
set y [expr {ceil(($core_bottom + $::env(TRUNK_STRIP_UM)) / $grid) * $grid}]
foreach entry $partitions {
  lassign $entry name inst
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $step}]
}

# SRAM ROW
# The ring SRAMs stand along the north edge in pairs, MY then R0, so that each
# pair's pins face the channel between them. Each pair fills a quarter of the
# core width, and its channel takes what the two SRAMs leave.
set master [[lindex $srams 0 1] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set slot [expr {($core_right - $core_left) / 4}]
set y [expr {floor(($core_top - $height) / $grid) * $grid}]
set index 0
foreach entry $srams {
  lassign $entry name inst
  set pair [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {ceil(($core_left + $pair * $slot) / $grid) * $grid}]
    set orient MY
  } else {
    set x [expr {floor(($core_left + ($pair + 1) * $slot - $width) / $grid) * $grid}]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr index
}
