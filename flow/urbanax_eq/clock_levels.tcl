# PLANNED LEVELS BELOW A ROOT
# Sourced by clock_trunk.tcl once the trunk is built. Every sink class below
# a root gets the same number of levels: a first level, taps, then a clock
# gate or a local buffer at each tap, and the tree builder's leaves. The
# buffers stand at the centres of the sinks that they drive and are fixed.

proc level_sink_xy {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    # A gate counts at the centre of the registers behind it.
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$other isOutputSignal]} {
        lassign [$other getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Items are {iterm x y}.
proc level_centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set count [llength $items]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Splits items at the middle of their wider side until every group spans at
# most span_um and holds at most count items. A group too full but not too
# wide is split at its median instead.
proc level_split {items span_um count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= 1 || (max($width, $height) <= $span_um * $dbu && [llength $items] <= $count)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  if {max($width, $height) > $span_um * $dbu} {
    set values [expr {$axis == 1 ? $xs : $ys}]
    set middle [expr {([lindex $values 0] + [lindex $values end]) / 2}]
    set half 0
    while {[lindex $sorted $half $axis] <= $middle} {
      incr half
    }
  }
  return [concat [level_split [lrange $sorted 0 [expr {$half - 1}]] $span_um $count] \
                 [level_split [lrange $sorted $half end] $span_um $count]]
}

proc level_move {iterm net} {
  set pin [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  $iterm disconnect
  [$inst findITerm $pin] connect $net
}

# One buffer level: a buffer at the centre of each group, fed from input.
proc level_fan {prefix master input groups} {
  set outputs {}
  set index 0
  foreach group $groups {
    lassign [level_centre $group] x y
    lappend outputs [trunk_buffer ${prefix}_$index $master $input $x $y]
    incr index
  }
  return $outputs
}

# Leaf buffers under a gate or local buffer, each at the centre of at most
# LEVEL_LEAF_SINKS registers within LEVEL_LEAF_SPAN_UM.
proc level_leaves {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [level_split [level_items $sinks] $::env(LEVEL_LEAF_SPAN_UM) $::env(LEVEL_LEAF_SINKS)]
  # A driver with more leaves than LEVEL_LEAF_FANOUT gets a middle level.
  set middles [list [list $net $groups]]
  if {[llength $groups] > $::env(LEVEL_LEAF_FANOUT)} {
    set centres [lmap group $groups {concat [list $group] [level_centre $group]}]
    set clusters [level_split $centres 1000000 $::env(LEVEL_LEAF_FANOUT)]
    set middles {}
    foreach cluster $clusters output [level_fan [$net getName]_middle $::env(LEVEL_TAP_CELL) $net $clusters] {
      lappend middles [list $output [lmap centre $cluster {lindex $centre 0}]]
      lappend ::level_upper_nets [$output getName]
    }
  }
  foreach middle $middles {
    lassign $middle driver groups
    foreach group $groups output [level_fan [$driver getName]_leaf $::env(LEVEL_LEAF_CELL) $driver $groups] {
      foreach item $group {
        level_move [lindex $item 0] $output
      }
      lappend ::level_leaf_nets [$output getName]
    }
  }
}

# Gates stand at their tap and take the tap's clock. Registers take a local
# buffer per cluster, and the leaves hang under both.
proc level_tap {prefix tap items {locals 1}} {
  set block [ord::get_db_block]
  set leaves {}
  set registers {}
  set driver NULL
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [[$driver findITerm Y] getAvgXY] found tap_x tap_y
  foreach item $items {
    set iterm [lindex $item 0]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $::env(LEVEL_GATE_CELL)]
      place_near $inst {*}[lrange $item 1 2]
      level_move $iterm $tap
      level_leaves [[$inst findITerm GCLK] getNet]
      lappend leaves [[[$inst findITerm GCLK] getNet] getName]
    } else {
      lappend registers $item
    }
  }
  if {[llength $registers] > 0 && !$locals} {
    foreach item $registers {
      level_move [lindex $item 0] $tap
    }
    level_leaves $tap
    lappend leaves [$tap getName]
  } elseif {[llength $registers] > 0} {
    set groups [level_split $registers $::env(LEVEL_LOCAL_SPAN_UM) $::env(LEVEL_LOCAL_SINKS)]
    foreach group $groups output [level_fan ${prefix}_local $::env(LEVEL_LOCAL_CELL) $tap $groups] {
      foreach item $group {
        level_move [lindex $item 0] $output
      }
      level_leaves $output
      lappend leaves [$output getName]
    }
  }
  return $leaves
}

# A first-level buffer per region, taps over each region's sinks, and the
# gates and local buffers at the taps. Returns the nets that drive leaves.
# A first level at the centre of its region's sinks, or at a given point,
# and the cells of the first level and the taps.
# A gate with more than LEVEL_GATE_TAP_SINKS registers stands in place of a
# tap, and drives a middle level and the leaves.
proc level_tree {prefix root regions cells {point {}} {locals 1}} {
  lassign $cells first_cell tap_cell
  set leaves {}
  dict for {region items} $regions {
    if {[llength $items] == 0} {
      continue
    }
    lassign [expr {$point eq "" ? [level_centre $items] : $point}] x y
    set first [trunk_buffer ${prefix}_${region} $first_cell $root $x $y]
    lappend ::level_upper_nets [$first getName]
    set taps {}
    foreach item $items {
      set inst [[lindex $item 0] getInst]
      if {[string match ICG* [[$inst getMaster] getName]] &&
          [llength [[[$inst findITerm GCLK] getNet] getITerms]] > $::env(LEVEL_GATE_TAP_SINKS)} {
        lappend leaves {*}[level_tap ${prefix}_${region} $first [list $item]]
      } else {
        lappend taps $item
      }
    }
    if {[llength $taps] == 0} {
      continue
    }
    set groups [level_split $taps $::env(LEVEL_TAP_SPAN_UM) 1000000]
    foreach group $groups tap [level_fan ${prefix}_${region}_tap $tap_cell $first $groups] {
      lappend leaves {*}[level_tap [$tap getName] $tap $group $locals]
      lappend ::level_taps [list [$tap getName] $group]
      lappend ::level_upper_nets [$tap getName]
    }
  }
  return $leaves
}

proc level_items {iterms} {
  lmap iterm $iterms {concat [list $iterm] [level_sink_xy $iterm]}
}
