# TRUNK CELLS
# The cells at the root of the clock trunk are placed by hand and fixed: the
# test mux beside the core_clk pin, each regional gate under the clock pin of
# its partition, and each gate's enable register beside its gate, so that the
# enable path stays one short wire. Taps are in by now, so every cell goes to
# the nearest free run of sites in its row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc place_near {inst x y} {
  set block [ord::get_db_block]
  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}]
    if {$best eq "NULL" || $distance < $closest} {
      set best $row
      set closest $distance
    }
  }
  set box [$best getBBox]
  set taken {}
  foreach other [$block getInsts] {
    set bounds [$other getBBox]
    if {[$other isPlaced] && [$bounds yMin] < [$box yMax] && [$bounds yMax] > [$box yMin]} {
      lappend taken [list [$bounds xMin] [$bounds xMax]]
    }
  }

  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$best getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 905 "No free site near [$inst getName]."
}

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
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$inst getBBox] yMin] - ($::env(MACRO_ROWS_HALO_Y) + 1) * $dbu}]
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
