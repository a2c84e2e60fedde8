# TRUNK CELLS
# The cells at the root of the clock trunk are placed by hand and fixed: the
# test mux beside the core_clk pin, each regional gate under the clock pin of
# its partition, and each gate's enable register beside its gate, so that the
# enable path stays one short wire. Taps are in by now, so every cell goes to
# the nearest free run of sites in its row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_DIR)/flow/urbanax_eq/place_near.tcl

# REGIONAL GATES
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

  # The kit's flops have an inverting output only, so an inverter may stand
  # between the enable register and its gate. It goes beside them both.
  set chain {}
  set cell [driver_of [$gate findITerm ENA]]
  while {$cell ne "NULL" && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
    lappend chain $cell
    set cell [driver_of [$cell findITerm A]]
  }
  if {$cell ne "NULL" && [[$cell getMaster] isSequential]} {
    set right [[$gate getBBox] xMin]
    foreach cell [concat $chain [list $cell]] {
      place_near $cell [expr {$right - [[$cell getMaster] getWidth]}] [[$gate getBBox] yMin]
      set right [[$cell getBBox] xMin]
    }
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
