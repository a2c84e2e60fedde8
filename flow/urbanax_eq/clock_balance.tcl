# BALANCING THE TOP TREE AGAINST THE PARTITIONS
# Sourced after the tree is built and the constraints are read again, with
# parasitics estimated. The top tree's branches (the ungated registers, the
# strip registers and each gated group) are built as separate trees, so they
# start level but end apart. Each branch is measured by its mean late
# arrival (the slow corner), and the early branches get a chain of delay
# buffers at their root so that they end with the latest.
source $::env(PROJECT_DIR)/flow/clock_nets.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/place_near.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_cell $::env(BALANCE_CELL)
if {![info exists ::balance_stage]} {
  set ::balance_stage tree
}
set ::balance_prefix [dict get {tree balance_ route balance_route_} $::balance_stage]
# The planned levels run on M6 and M7. The estimate from placement takes
# clock wires on CLOCK_WIRE_LAYER for the repair that follows, and the
# branches are measured and padded only on global routes.
if {$::balance_stage ni $::env(BALANCE_STAGES)} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  utl::report "Balance: not at the $::balance_stage stage"
  return
}
set balance_tolerance 10.0
set ::balance_count 0
global_connect
set head [$block findInst clk_trunk_cross_hub]
if {$head eq "NULL"} {
  utl::error FLW 930 "Balance: the top tree's head at the crossing is missing."
}

# Every cell on the way from the head down to a clock gate.
proc balance_gate_paths {head} {
  set above [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || $driver eq $head} {
        break
      }
      dict set above [$driver getName] 1
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $above
}

# The root of a sink's branch: the clock pin of the first clock gate above
# it, or else the highest input on its way up that no clock gate shares.
# Sinks that the head does not reach are left out.
proc balance_branch {iterm head above} {
  set current $iterm
  set root NULL
  for {set depth 0} {$depth < 60} {incr depth} {
    set net [$current getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver findITerm CLK]
    }
    if {$driver eq $head} {
      if {$root eq "NULL"} {
        set root $current
      }
      return $root
    }
    if {$root eq "NULL" && [dict exists $above [$driver getName]]} {
      set root $current
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return NULL
    }
    set current [$driver findITerm A]
  }
  return NULL
}

proc balance_latency {name} {
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 931 "Balance: no clock reaches $name."
  }
  return [expr {[$path arrival] * 1e12}]
}

# Mean latency of each branch, keyed by the name of its root pin.
proc balance_measure {head} {
  report_worst_slack -max
  set above [balance_gate_paths $head]
  set sums [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni {CLK clk}} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]] || [$master getName] eq "eq_partition" ||
          [$master isBlock] || [string match u_clock_reset/lite_divider* [[$iterm getInst] getName]]} {
        continue
      }
      set root [balance_branch $iterm $head $above]
      if {$root eq "NULL"} {
        continue
      }
      set key "[[$root getInst] getName]/[[$root getMTerm] getName]"
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict lappend sums $key [balance_latency $name]
    }
  }
  set means [dict create]
  dict for {key values} $sums {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set means $key [list [expr {$sum / [llength $values]}] [llength $values]]
  }
  return $means
}

# A chain of delay buffers ahead of one pin, placed beside it. Each buffer
# takes the pin onto a new net of its own; the placer legalises them later.
proc balance_delay {pin_name count cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || $master eq "NULL"} {
    utl::error FLW 932 "Balance: no pin $pin_name or no cell $cell."
  }
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name "$::balance_prefix[incr ::balance_count]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# After the tree the wires are estimated from placement. After global
# routing the new buffers are legalized and routed before each measurement,
# so that every round reads the global routes' parasitics.
proc balance_update {} {
  global_connect
  if {$::balance_stage eq "route"} {
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc balance_report {means} {
  dict for {key value} $means {
    lassign $value mean count
    utl::report [format "Balance: %-60s %5d sinks, mean %6.1f ps" $key $count $mean]
  }
}

# The clock pin of the gate that drives a partition's clock pin.
proc balance_gate_clock {partition} {
  foreach iterm [[[$partition findITerm eq_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/CLK"
    }
  }
  utl::error FLW 933 "Balance: nothing drives the clock pin of [$partition getName]."
}

# Mean arrival at the regional gates' clock pins. The partitions' flops
# follow by BALANCE_GATE_TO_FLOPS_PS.
proc balance_gate_mean {} {
  report_worst_slack -max
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "eq_partition"} {
      set sum [expr {$sum + [balance_latency [balance_gate_clock $inst]]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# BRANCHES
# Every branch of the top tree is padded to the latest one. With
# BALANCE_TO_PARTITIONS set, the partitions' flops count as a branch too,
# and the top tree waits for them where they end later.
for {set round 0} {$round < 4} {incr round} {
  set means [balance_measure $head]
  balance_report $means
  set latest 0.0
  if {$::env(BALANCE_TO_PARTITIONS)} {
    set latest [expr {[balance_gate_mean] + $::env(BALANCE_GATE_TO_FLOPS_PS)}]
    utl::report [format "Balance: partition flops' mean %.1f ps" $latest]
  }
  dict for {key value} $means {
    set latest [expr {max($latest, [lindex $value 0])}]
  }
  set added 0
  dict for {key value} $means {
    set deficit [expr {$latest - [lindex $value 0]}]
    if {$deficit > $balance_tolerance} {
      set count [expr {int($deficit / $::env(BALANCE_STEP_PS))}]
      if {$count > 0} {
        balance_delay $key $count $balance_cell
        incr added $count
      }
    }
  }
  utl::report "Balance: round $round, latest branch $latest ps, $added delay buffers added"
  if {$added == 0} {
    break
  }
  balance_update
}

# PARTITIONS AGAINST THE TOP TREE
# With BALANCE_TO_PARTITIONS set, where the top tree still ends later than
# the partitions' flops, the two
# branches of the trunk that feed the regional gates get delay buffers until
# the partitions' flops meet the top tree's mean. The lite divider is on a
# buffer of its own and keeps its early clock.
set means [balance_measure $head]
set sum 0.0
set count 0
dict for {key value} $means {
  lassign $value mean sinks
  set sum [expr {$sum + $mean * $sinks}]
  incr count $sinks
}
set top_mean [expr {$sum / $count}]
for {set round 0} {$round < 4 && $::env(BALANCE_TO_PARTITIONS)} {incr round} {
  set partition_mean [expr {[balance_gate_mean] + $::env(BALANCE_GATE_TO_FLOPS_PS)}]
  set deficit [expr {$top_mean - $partition_mean}]
  utl::report [format "Balance: top tree mean %.1f ps, partition flops' mean %.1f ps" $top_mean $partition_mean]
  set count [expr {int($deficit / $::env(BALANCE_STEP_PS))}]
  if {$deficit <= $balance_tolerance || $count == 0} {
    break
  }
  foreach branch {clk_trunk_west clk_trunk_east} {
    balance_delay $branch/A $count $balance_cell
  }
  balance_update
}

# RING SRAMS AHEAD OF THE TOP TREE
# Each SRAM's own buffer at its tap is padded until the SRAM leads the top
# tree's mean by SRAM_LEAD_PS.
for {set round 0} {$round < 3} {incr round} {
  report_worst_slack -max
  set added 0
  foreach inst [$block getInsts] {
    if {![string match fakeram7* [[$inst getMaster] getName]]} {
      continue
    }
    set pin "[$inst getName]/clk"
    set deficit [expr {$top_mean - $::env(SRAM_LEAD_PS) - [balance_latency $pin]}]
    set steps [expr {int($deficit / $::env(BALANCE_STEP_PS))}]
    if {$deficit > $balance_tolerance && $steps > 0} {
      set buffer [driver_of [$inst findITerm clk]]
      balance_delay "[$buffer getName]/A" $steps $balance_cell
      incr added $steps
    }
  }
  utl::report [format "Balance: round %d, %d delay buffers ahead of the ring SRAMs, top tree mean %.1f ps" $round $added $top_mean]
  if {$added == 0} {
    break
  }
  balance_update
}

# FRONT-END TREE AGAINST THE TOP TREE
# In shift both test muxes pass scan_clk, and hold between the dfe_clk and
# core_clk registers is checked. The function constraints do not time the
# two trees together, so the dfe_clk tree is padded at its root until its
# registers meet the top tree's mean as seen from scan_clk. That is the wire
# from the scan_clk pin to each mux, taken from a probe clock on scan_clk,
# and each tree below its mux, taken from its functional clock.
proc balance_mean_below {mux} {
  set sum 0.0
  set count 0
  foreach leaf [clock_leaf_nets [[$mux findITerm Y] getNet]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [balance_latency "[[$iterm getInst] getName]/CLK"]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 936 "Balance: no registers below [$mux getName]."
  }
  return [expr {$sum / $count - [balance_latency "[$mux getName]/Y"]}]
}

set core_mux [$block findInst u_clock_reset/u_core_mux/mux_cell]
set dfe_mux [$block findInst u_clock_reset/u_dfe_mux/mux_cell]
if {$core_mux eq "NULL" || $dfe_mux eq "NULL"} {
  utl::error FLW 937 "Balance: a test mux was not found."
}
for {set round 0} {$round < 3} {incr round} {
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  report_worst_slack -max
  set scan_skew [expr {[balance_latency "[$dfe_mux getName]/B1"] - [balance_latency "[$core_mux getName]/B1"]}]
  sta::delete_clock [sta::find_clock scan_probe]
  report_worst_slack -max
  set core_below [expr {$top_mean - [balance_latency "[$core_mux getName]/Y"]}]
  set dfe_below [balance_mean_below $dfe_mux]
  set deficit [expr {$core_below - $dfe_below - $scan_skew}]
  utl::report [format "Balance: in shift, dfe_clk registers %.1f ps below their mux, top registers %.1f ps, scan_clk %.1f ps later at the dfe mux" \
    $dfe_below $core_below $scan_skew]
  set count [expr {int($deficit / $::env(BALANCE_STEP_PS))}]
  if {$deficit <= $balance_tolerance || $count == 0} {
    break
  }
  foreach iterm [[[$dfe_mux findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      balance_delay "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $count $balance_cell
    }
  }
  balance_update
}

# HOLD AHEAD OF REPAIR
report_checks -path_delay min -group_path_count 5 -format end
