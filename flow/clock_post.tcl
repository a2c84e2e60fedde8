set_wire_rc -clock -layer M5
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/clock_nets.tcl

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the nearest leaf net that descends from its original clock
# net without a clock gate in between, so that it is clocked with the
# registers. Where the original net had no other sink, it goes back there.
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
