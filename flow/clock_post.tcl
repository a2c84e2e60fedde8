set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the nearest leaf net that descends from its original clock
# net without a clock gate in between, so that it is clocked with the
# registers. Where the original net had no other sink, it goes back there.
proc clock_source_net { net } {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "NULL"
    }
  }
  return "NULL"
}

proc clock_leaf_nets { source } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
            && [regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
        set has_flop 1
        break
      }
    }
    if {$has_flop && [clock_source_net $net] eq $source} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set source [$block findNet $net_name]
  set leaves [clock_leaf_nets $source]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best $source
  set best_distance -1
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] ok x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  utl::report "Clock: $inst_name on [$best getName] ([llength $leaves] leaves from $net_name)"
}

# TIMING REPAIR WITH THE BUILT TREE
# The flow's own repair after the tree is skipped, because the port budgets
# follow the tree's latency only once the constraints are read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}
repair_timing_helper -setup
if {![info exists ::env(CTS_REPAIR_HOLD)] || $::env(CTS_REPAIR_HOLD)} {
  # Hold repair stops with an error when it reaches its buffer limit. The
  # buffers inserted by then stay, and the flow goes on to routing, where
  # the sign-off report judges what is left.
  if {[catch {repair_timing_helper -hold} message]} {
    utl::warn FLW 912 "Hold repair after the tree stopped: $message"
  }
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
