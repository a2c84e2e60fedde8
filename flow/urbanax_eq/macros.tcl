set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]

# Macro corners stay on a grid that holds the M5 tracks of the partition pins,
# the M4 tracks of the SRAM pins and the placement sites.
set grid 0.432
proc snap_down {value} { expr {floor($value / $::grid) * $::grid} }
proc snap {value} { expr {round($value / $::grid) * $::grid} }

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

# PARTITION BLOCK
# Two rows of two against the south edge, with the vertical channel centred
# on the core_clk pin. The lower row is R0 and MY, the upper row MX and R180,
# so that every partition's north edge, with its pins, faces the horizontal
# channel. Partitions 0 and 1 are the lower row, 2 and 3 the upper.
set master [[lindex $partitions 0 1] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set step_x [snap_down [expr {$width + $::env(PARTITION_CHANNEL_UM)}]]
set step_y [snap_down [expr {$height + $::env(PARTITION_CHANNEL_UM)}]]
set west [snap [expr {$middle - ($step_x + $width) / 2}]]
set south [expr {ceil($core_bottom / $grid) * $grid}]
set places [list [list $west $south R0] \
                 [list [expr {$west + $step_x}] $south MY] \
                 [list $west [expr {$south + $step_y}] MX] \
                 [list [expr {$west + $step_x}] [expr {$south + $step_y}] R180]]
foreach entry $partitions place $places {
  lassign $entry name inst
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::report [format "Partition %s at (%.3f, %.3f) %s" $name $x $y $orient]
}
set channel_middle [expr {$west + $width + ($step_x - $width) / 2}]

# SRAM BAND
# Four facing pairs along the north edge, MY then R0, so that each pair's
# pins face its channel. Two pairs stand on each side of the hub, which is
# centred over the vertical channel, and the band's ends are left to the
# front-end and AXI logic.
set master [[lindex $srams 0 1] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set pair_channel $::env(SRAM_PAIR_CHANNEL_UM)
set back_gap [expr {2 * $grid}]
set y [snap_down [expr {$core_top - $height}]]
set hub_west [expr {$channel_middle - $::env(HUB_UM) / 2}]
set hub_east [expr {$channel_middle + $::env(HUB_UM) / 2}]

set slots {}
set right $hub_west
foreach pair {1 0} {
  set r0 [snap_down [expr {$right - $width}]]
  set my [snap_down [expr {$r0 - $pair_channel - $width}]]
  set slots [linsert $slots 0 [list $my MY] [list $r0 R0]]
  set right [expr {$my - $back_gap}]
}
set left $hub_east
foreach pair {2 3} {
  set my [expr {ceil($left / $grid) * $grid}]
  set r0 [expr {ceil(($my + $width + $pair_channel) / $grid) * $grid}]
  lappend slots [list $my MY] [list $r0 R0]
  set left [expr {$r0 + $width + $back_gap}]
}
foreach entry $srams slot $slots {
  lassign $entry name inst
  lassign $slot x orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::report [format "SRAM %s at (%.3f, %.3f) %s" $name $x $y $orient]
}
set block_top [expr {$south + $step_y + double([[[lindex $partitions 0 1] getMaster] getHeight]) / $dbu}]
utl::report [format "Band: west end %.3f um, east end %.3f um, strip under the SRAMs %.3f um" \
  [expr {[lindex $slots 0 0] - $core_left}] [expr {$core_right - $left + $back_gap}] [expr {$y - $block_top}]]
