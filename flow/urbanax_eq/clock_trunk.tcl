# PLANNED CLOCK TRUNK
# Left to itself, the tree builder balances the regional gates with the top
# registers and clocks every partition a whole partition tree late. The trunk
# to the gates, the lite divider and the top tree's heads is therefore built
# here from fixed buffers in the channels, and only the nets below it go to
# the tree builder.
source $::env(PROJECT_DIR)/flow/clock_pre.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/place_near.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc trunk_find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 920 "Trunk: $name was not found."
  }
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer of the trunk, placed and fixed at a point, driving a new net.
proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 921 "Trunk: no cell $master."
  }
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm A] connect $input
  set output [trunk_net ${name}_net]
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  return $output
}

proc trunk_move {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# TEST ENABLE AND SCAN CLOCK
# test_mode is held at 0 by case analysis in function, so repair during
# placement never sees the slew of its long net to the gates' test enables,
# nor the scan clock's wire to the test muxes behind it. Both are repaired
# here with the case analysis lifted, and held again. In run 9 this repair
# ran without parasitics and changed nothing.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# BUFFERS FROM PLACEMENT
# Repair during placement buffers the clock nets like any long net, since the
# clocks are ideal there. Those buffers are taken out before the trunk and
# the trees are built.
set placement_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
    lappend placement_buffers [$inst getName]
  }
}
if {[llength $placement_buffers] > 0} {
  remove_buffers {*}$placement_buffers
}
utl::report "Trunk: [llength $placement_buffers] placement buffers taken off the clock nets"

set mux [trunk_find u_clock_reset/u_core_mux/mux_cell]
set root [[$mux findITerm Y] getNet]
set gates {}
foreach index {0 1 2 3} {
  lappend gates [trunk_find u_clock_reset/u_eq_gate$index/gate_cell]
}
set divider NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset/lite_divider\$} [$inst getName]]} {
    set divider $inst
  }
}
if {$divider eq "NULL"} {
  utl::error FLW 922 "Trunk: the lite divider register was not found."
}

# ROOT AND BRANCHES
# The root buffer beside the mux drives one buffer at the channel crossing.
# That drives a branch buffer between each side's two gates, which stand
# under their partitions' clock pins, and the hub buffer at the top of the
# vertical channel. The hub buffer clocks the lite divider, whose clock pin
# is the root of lite_clk, and the heads of the top tree.
set crossing [channel_crossing]
set hub [hub_foot]
set mux_y [expr {[[$mux getBBox] yMin] + 2 * round(0.27 * $dbu)}]
set top_loads {}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend top_loads $iterm
  }
}

set trunk [trunk_buffer clk_trunk_root $::env(TRUNK_ROOT_CELL) $root [centre_x $mux] $mux_y]
set cross [trunk_buffer clk_trunk_cross $::env(TRUNK_ROOT_CELL) $trunk {*}$crossing]
set branches {}
foreach side {west east} {
  set pair {}
  foreach gate $gates {
    set west_side [expr {[centre_x $gate] < [lindex $crossing 0]}]
    if {$west_side == ($side eq "west")} {
      lappend pair $gate
    }
  }
  if {[llength $pair] != 2} {
    utl::error FLW 926 "Trunk: expected two gates on the $side side, found [llength $pair]."
  }
  set x [expr {([centre_x [lindex $pair 0]] + [centre_x [lindex $pair 1]]) / 2}]
  set branch [trunk_buffer clk_trunk_$side $::env(TRUNK_BRANCH_CELL) $cross $x [lindex $crossing 1]]
  foreach gate $pair {
    trunk_move $gate CLK $branch
  }
  lappend branches $branch
}
set hub_net [trunk_buffer clk_trunk_hub $::env(TRUNK_BRANCH_CELL) $cross {*}$hub]
trunk_move $divider CLK $hub_net

# SCAN CLOCK FEED
# scan_clk enters beside core_clk and reaches the lite and dfe test muxes at
# the hub and in the band. Buffered for slew only, its wire to the dfe mux
# took 363 ps more than to the core mux, so that in shift the dfe_clk
# registers lagged the top tree and missed hold at the dfe_data ports. It
# gets buffers beside the core trunk's instead, and the balancing step then
# brings the dfe_clk tree to the top tree in shift.
set scan_buffers {}
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend scan_buffers [$inst getName]
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $scan_buffers] > 0} {
  remove_buffers {*}$scan_buffers
}
set lite_mux [trunk_find u_clock_reset/u_lite_mux/mux_cell]
set dfe_mux [trunk_find u_clock_reset/u_dfe_mux/mux_cell]
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_sinks {}
foreach iterm [$scan_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend scan_sinks $iterm
  }
}
set scan_root [trunk_buffer clk_scan_root $::env(TRUNK_BRANCH_CELL) $scan_net [centre_x $mux] $mux_y]
set scan_cross [trunk_buffer clk_scan_cross $::env(TRUNK_BRANCH_CELL) $scan_root {*}$crossing]
set scan_hub [trunk_buffer clk_scan_hub $::env(TRUNK_BRANCH_CELL) $scan_cross {*}$hub]
lassign [[$dfe_mux findITerm Y] getAvgXY] found dfe_x dfe_y
set scan_dfe [trunk_buffer clk_scan_dfe $::env(TRUNK_BRANCH_CELL) $scan_hub $dfe_x $dfe_y]
foreach iterm $scan_sinks {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$inst eq $mux} {
    trunk_move $inst $pin $scan_root
  } elseif {$inst eq $lite_mux} {
    trunk_move $inst $pin $scan_hub
  } elseif {$inst eq $dfe_mux} {
    trunk_move $inst $pin $scan_dfe
  } else {
    utl::error FLW 927 "Trunk: scan_clk reaches [$inst getName], which is no test mux."
  }
}
utl::report "Trunk: scan_clk fed to the test muxes through 4 buffers, [llength $scan_buffers] repair buffers taken off"

# RING SRAM CLOCKS
# The ring SRAMs stand far from the leaves of the registers' tree, and on
# the nearest leaf their clock pins saw up to 388 ps of wire. Each gets a
# buffer of its own beside its clock pin, fed from a branch of the hub, which
# the balancing step sets SRAM_LEAD_PS ahead of the top tree's mean: the
# SRAMs' inputs need about 50 ps of hold, and their read data is registered
# beside them.
set sram_net [trunk_buffer clk_sram_head $::env(TRUNK_BRANCH_CELL) $hub_net {*}$hub]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  $iterm connect [trunk_buffer clk_sram_$index $::env(SRAM_CLOCK_CELL) $sram_net $x $y]
  incr index
}
set ::sram_clock_pins {}

# The enable registers stand beside their gates, far from the other top
# registers, so they get a branch of their own from the top tree, which the
# balancing step brings into the top tree's window.
set enables {}
foreach gate $gates {
  set cell [driver_of [$gate findITerm ENA]]
  while {$cell ne "NULL" && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
    set cell [driver_of [$cell findITerm A]]
  }
  if {$cell eq "NULL" || ![[$cell getMaster] isSequential]} {
    utl::error FLW 923 "Trunk: no enable register found for [$gate getName]."
  }
  lappend enables $cell
}

# The head of the top tree stands at the centre of the registers that it
# clocks, so that the tree starts where its sinks are. The top's own clock
# gates hang on a buffer of their own beside it, so that the tree builder
# does not reach them late through the register tree.
set sum_x 0
set sum_y 0
set count 0
set icgs {}
foreach iterm $top_loads {
  set inst [$iterm getInst]
  if {$inst in $gates || $inst eq $divider || $inst in $enables} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend icgs $iterm
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
set head_x [expr {$sum_x / $count}]
set head_y [expr {$sum_y / $count}]
set top_net [trunk_buffer clk_top_head $::env(TRUNK_BRANCH_CELL) $hub_net $head_x $head_y]
set gate_net [trunk_buffer clk_gate_head $::env(TRUNK_BRANCH_CELL) $hub_net $head_x $head_y]
foreach iterm $top_loads {
  set inst [$iterm getInst]
  if {$inst in $gates || $inst eq $divider || $inst in $enables} {
    continue
  }
  if {$iterm in $icgs} {
    trunk_move $inst [[$iterm getMTerm] getName] $gate_net
  } else {
    trunk_move $inst [[$iterm getMTerm] getName] $top_net
  }
}
set enable_net [trunk_buffer clk_enable_head $::env(TRUNK_BRANCH_CELL) $top_net \
                  [lindex $crossing 0] [expr {[lindex $crossing 1] + round(0.27 * $dbu)}]]
foreach cell $enables {
  trunk_move $cell CLK $enable_net
}
utl::report "Trunk: [llength $icgs] top clock gates on clk_gate_head, [llength $enables] enable registers on clk_enable_head"
global_connect

# TREES
# Every clock net but the trunk's goes to the tree builder. The nets behind
# the regional gates hold one pin each and are left out too.
set ::trunk_nets [list [$root getName] [$trunk getName] [$cross getName] [$hub_net getName] \
                   [$scan_net getName] [$scan_root getName] [$scan_cross getName] [$scan_hub getName] \
                   [$scan_dfe getName]]
foreach branch $branches {
  lappend ::trunk_nets [$branch getName]
}
foreach gate $gates {
  lappend ::trunk_nets [[[$gate findITerm GCLK] getNet] getName]
}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $::trunk_nets} {
    continue
  }
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr sinks
    }
  }
  if {$driver ne "NULL" && $sinks > 0} {
    lappend tree_nets [$net getName]
  }
}
# The ring SRAMs' read registers stand in a row along each SRAM, and leaves
# of 50 sinks within 100 um stretched over 81 um there and reached 241 ps of
# slew in run 9, so the top's leaves are kept smaller.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 30 \
                       -sink_clustering_max_diameter 50 -repair_clock_nets \
                       -buf_list $::env(TOP_CTS_BUF_LIST) -clk_nets $tree_nets]
utl::report "Trunk: trees on $tree_nets; trunk nets $::trunk_nets"

# LEGAL SITES FOR THE TREE'S BUFFERS
# The tree builder moves a buffer that falls on a macro to the macro's edge.
# At the band's north edge that is the core's edge, beyond every row, and the
# detailed placer after the tree stops there (DPL-0036). Such buffers are
# taken to the nearest free site first, and left movable.
rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set stranded [expr {[$box yMax] > [$core yMax] || [$box xMax] > [$core xMax]}]
    foreach macro $macros {
      if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] &&
          [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
        set stranded 1
      }
    }
    if {$stranded} {
      place_near $inst [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  utl::report "Trunk: $moved tree buffers taken off the macros before legalizing"
  uplevel 1 [list flow_detailed_placement {*}$args]
}
