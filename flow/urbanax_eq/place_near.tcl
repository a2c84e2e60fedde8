# PLACEMENT OF SINGLE CELLS
# Shared by the trunk hooks: driver_of finds the cell that drives a pin,
# place_near puts a cell on the nearest free run of sites to a point, FIRM,
# and the channel procs give points of the floorplan in database units.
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
  set ranked {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}]
    lappend ranked [list $distance $row]
  }
  set width [[$inst getMaster] getWidth]
  # Rows are cut by the macros, so the nearest piece of row may be full; the
  # next nearest pieces are tried in turn.
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 199] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set taken {}
    foreach other [$block getInsts] {
      set bounds [$other getBBox]
      if {[$other isPlaced] && [$bounds yMin] < [$box yMax] && [$bounds yMax] > [$box yMin]} {
        lappend taken [list [$bounds xMin] [$bounds xMax]]
      }
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 4000} {incr step} {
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
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  utl::error FLW 905 "No free site near [$inst getName]."
}

proc partitions_by_corner {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "eq_partition"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    utl::error FLW 925 "Expected four partitions, found [llength $found]."
  }
  return $found
}

# The middle of the vertical channel, and of the horizontal one.
proc channel_crossing {} {
  set xs {}
  set ys {}
  foreach inst [partitions_by_corner] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 3] + [lindex $xs 4]) / 2}] [expr {([lindex $ys 3] + [lindex $ys 4]) / 2}]]
}

# Above the vertical channel, just over the partitions' upper row and the
# rows' halo of 2 um around them.
proc hub_foot {} {
  set top 0
  foreach inst [partitions_by_corner] {
    set top [expr {max($top, [[$inst getBBox] yMax])}]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  return [list [lindex [channel_crossing] 0] [expr {$top + round(2.5 * $dbu)}]]
}
