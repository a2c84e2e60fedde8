# TRUNK CELLS
# The cells at the root of the clock trunk are placed by hand and fixed: the
# test mux beside the core_clk pin, each regional gate under the clock pin of
# its partition, and the four enable registers in the hub on the hub's tree,
# each with its inverter beside it. Placement repair buffers the enable wires
# to the gates. Taps are in by now, so every cell goes to the nearest free
# run of sites in its row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_DIR)/flow/urbanax_eq/place_near.tcl

# REGIONAL GATES
set enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eq_partition"} {
    continue
  }
  set pin [$inst findITerm eq_clk]
  set gate [driver_of $pin]
  if {$gate eq "NULL"} {
    utl::error FLW 906 "Nothing drives the clock pin of [$inst getName]."
  }
  # The gate is the largest delay in the path to the partition's pin, so it
  # takes the strongest plain gate in LVT.
  $gate swapMaster [[ord::get_db] findMaster $::env(TRUNK_GATE_CELL)]
  # The pin is on the partition's north edge, which faces the horizontal
  # channel from below in the lower row and from above in the upper row.
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set bounds [$inst getBBox]
  set halo [expr {round(($::env(MACRO_ROWS_HALO_Y) + 0.5) * $dbu)}]
  if {abs([$box yMax] - [$bounds yMax]) < abs([$box yMin] - [$bounds yMin])} {
    set y [expr {[$bounds yMax] + $halo}]
  } else {
    set y [expr {[$bounds yMin] - $halo - round(0.27 * $dbu)}]
  }
  place_near $gate $x $y

  # The enable register stands in the hub, on the hub's clock tree, and its
  # output runs to the gate as a wire that placement repair buffers. The
  # kit's flops have an inverting output only, so an inverter may stand
  # between register and gate. It goes beside the register.
  set chain {}
  set cell [driver_of [$gate findITerm ENA]]
  while {$cell ne "NULL" && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
    lappend chain $cell
    set cell [driver_of [$cell findITerm A]]
  }
  if {$cell eq "NULL" || ![[$cell getMaster] isSequential]} {
    utl::error FLW 910 "No enable register drives [$gate getName]."
  }
  lappend enables [concat [list $cell] [lreverse $chain]]
}

# ENABLE REGISTERS IN THE HUB
# Side by side in the row above the hub foot, west to east in gate order,
# 1 um apart for the detailed placer's padding.
lassign [hub_foot] hub_x hub_y
set row_y [expr {$hub_y + round(4 * 0.27 * $dbu)}]
set right [expr {$hub_x - round(4 * $dbu)}]
foreach chain $enables {
  foreach cell $chain {
    place_near $cell $right $row_y
    set right [expr {[[$cell getBBox] xMax] + $dbu}]
  }
}

# TEST MUX
set port [$block findBTerm core_clk]
set box [[lindex [$port getBPins] 0] getBBox]
set loads [[$port getNet] getITerms]
if {[llength $loads] == 1} {
  place_near [[lindex $loads 0] getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin]
} else {
  utl::warn FLW 907 "core_clk has [llength $loads] loads, so no test mux was placed at its pin."
}

# LITE DIVIDER
# The divider register and the lite test mux stand at the foot of the hub,
# where the trunk's hub branch arrives, so that the divider is clocked early
# from the trunk and lite_clk starts in the middle of the registers it clocks.
set divider NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset/lite_divider\$} [$inst getName]]} {
    set divider $inst
  }
}
if {$divider eq "NULL"} {
  utl::error FLW 908 "The lite divider register was not found."
}
# Its clock-to-output time is part of the lite_clk insertion, so it takes
# the strongest scan flop in LVT.
$divider swapMaster [[ord::get_db] findMaster $::env(TRUNK_DIVIDER_CELL)]
set hub_foot [hub_foot]
set x [lindex $hub_foot 0]
set y [expr {[lindex $hub_foot 1] + round(2 * 0.27 * $dbu)}]
place_near $divider $x $y
foreach name {u_clock_reset/u_lite_mux/mux_cell u_clock_reset/u_lite_mux/select_inverter} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 909 "$name was not found."
  }
  place_near $inst [expr {[[$divider getBBox] xMax] + $dbu}] $y
}

# SOFT-BIT PORT REGISTERS
# The collector's output registers stand at the band's east end, beside the
# soft_ pins, in a column a few microns inside the core's edge. The port
# buffers take the sites between them and the pins.
set core [$block getCoreArea]
set band_south [$core yMax]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set band_south [expr {min($band_south, [[$inst getBBox] yMin])}]
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp $::env(SOFT_PORT_REGISTERS) [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 911 "No soft-bit port register matches $::env(SOFT_PORT_REGISTERS)."
}
set column_x [expr {[$core xMax] - round($::env(SOFT_PORT_INSET_UM) * $dbu)}]
set step [expr {([$core yMax] - $band_south) / ([llength $registers] + 1)}]
set y [expr {$band_south + $step}]
foreach inst [lsort -dictionary -index 0 [lmap inst $registers {list [$inst getName] $inst}]] {
  place_near [lindex $inst 1] $column_x $y
  incr y $step
}
utl::report "Trunk: [llength $registers] soft-bit port registers at the band's east end"

# SLIVERS BESIDE THE PARTITIONS
# About 1 um lies between each outer partition and the core's edge. Signal
# wires there ran along the whole partition in run 13, so the slivers are
# closed to routing, beside each partition only, since the horizontal
# channel's mouths carry the partitions' scan ports.
set core [$block getCoreArea]
set halfway [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [partitions_by_corner] {
  set box [$inst getBBox]
  if {[$box xMin] < $halfway} {
    set sliver [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set sliver [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  }
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$sliver
  }
}
