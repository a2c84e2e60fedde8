# PLACEMENT OF SINGLE CELLS
# Shared by the trunk hooks: driver_of finds the cell that drives a pin, and
# place_near puts a cell on the nearest free run of sites to a point, FIRM.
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

