# PLANNED CLOCK TRUNK
# Left to itself, the tree builder balances the regional gates with the top
# registers and clocks every partition a whole partition tree late. The trunk
# to the gates, the lite divider and the top tree's heads is therefore built
# here from fixed buffers in the channels, and only the nets below it go to
# the tree builder.
source $::env(PROJECT_DIR)/flow/clock_pre.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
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

# TEST MUXES
# The clock muxes are the first stage of each tree, and LVT takes a quarter
# off their delay at SS.
foreach name {u_core_mux u_lite_mux u_dfe_mux} {
  [trunk_find u_clock_reset/$name/mux_cell] swapMaster [[ord::get_db] findMaster $::env(TRUNK_MUX_CELL)]
}

# The regional gates and the top tree's gates take the fastest LVT gate.
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster $::env(LEVEL_GATE_CELL)]
}

# ROOT AND BRANCHES
# An inverter costs about two thirds of a buffer's delay at SS with these
# loads, so the trunk is made of inverters, with an even number on every
# way to a clock gate, the divider or a flop. The root inverter beside the
# mux drives three at the channel crossing: one for each side's two gates,
# which stand under their partitions' clock pins, and one for the hub leg.
# At the hub foot the hub leg splits into the band's west side, its east
# side and the hub with the channels, and a buffer clocks the lite divider,
# whose clock pin is the root of lite_clk.
set crossing [channel_crossing]
set hub [hub_foot]
set mux_y [expr {[[$mux getBBox] yMin] + 2 * round(0.27 * $dbu)}]
set top_loads {}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend top_loads $iterm
  }
}

set trunk [trunk_buffer clk_trunk_root $::env(TRUNK_INVERTER_CELL) $root [centre_x $mux] $mux_y]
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
  set branch [trunk_buffer clk_trunk_$side $::env(TRUNK_INVERTER_CELL) $trunk {*}$crossing]
  foreach gate $pair {
    trunk_move $gate CLK $branch
  }
  lappend branches $branch
}
# The hub leg has stages of its own beside those of the gates' leg, and the
# west and east sides of the band one each, so that no stage drives more
# than about 150 um of wire. The router holds a clock
# net to M6 and M7 only while it drives no register, gate or SRAM, so the
# lite divider takes its own buffer at the hub foot.
set cross_hub [trunk_buffer clk_trunk_cross_hub $::env(TRUNK_INVERTER_CELL) $trunk {*}$crossing]
set hub_net [trunk_buffer clk_trunk_hub $::env(TRUNK_INVERTER_CELL) $cross_hub {*}$hub]
set hub_east_net [trunk_buffer clk_trunk_hub_east $::env(TRUNK_INVERTER_CELL) $cross_hub {*}$hub]
set hub_local [trunk_buffer clk_trunk_hub_local $::env(TRUNK_INVERTER_CELL) $cross_hub {*}$hub]
set lite_net [trunk_buffer clk_trunk_lite $::env(TRUNK_BRANCH_CELL) $cross_hub {*}$hub]
trunk_move $divider CLK $lite_net

# SCAN CLOCK FEED
# scan_clk enters beside core_clk and goes straight to the core test mux, so
# that shift adds no more than the pins' distance to any core sink. The lite
# and dfe test muxes at the hub and in the band are fed by buffers beside the
# core trunk's, and the balancing step brings the dfe_clk tree to the top
# tree in shift as seen from the scan_clk pin.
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
    continue
  } elseif {$inst eq $lite_mux} {
    trunk_move $inst $pin $scan_hub
  } elseif {$inst eq $dfe_mux} {
    trunk_move $inst $pin $scan_dfe
  } else {
    utl::error FLW 927 "Trunk: scan_clk reaches [$inst getName], which is no test mux."
  }
}
utl::report "Trunk: scan_clk on the core mux, and through 4 buffers to the lite and dfe muxes; [llength $scan_buffers] repair buffers taken off"

# TOP TREE BELOW THE HUB
# The band splits at the hub into a west and an east side, each with two
# SRAM pairs, and the hub's own registers take their own first level, as do
# the registers in the channels between the partitions. Each ring read gate
# and the dispatcher's table gate stand at a tap, and so does a buffer of
# each ring SRAM, so that the SRAMs lead the registers by the leaf levels.
source $::env(PROJECT_DIR)/flow/urbanax_eq/clock_levels.tcl
source $::env(PROJECT_DIR)/flow/clock_nets.tcl
set srams {}
set partition_top 0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  } elseif {[[$inst getMaster] getName] eq "eq_partition"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set srams [lsort -integer -index 0 $srams]
set hub_west [[[lindex $srams 3 1] getBBox] xMax]
set hub_east [[[lindex $srams 4 1] getBBox] xMin]

set regions [dict create west {} east {} hub {} channel {}]
foreach iterm $top_loads {
  set inst [$iterm getInst]
  if {$inst in $gates || $inst eq $divider} {
    continue
  }
  set item [level_items [list $iterm]]
  lassign [lindex $item 0] iterm x y
  if {$y < $partition_top} {
    set region channel
  } elseif {$x < $hub_west} {
    set region west
  } elseif {$x > $hub_east} {
    set region east
  } else {
    set region hub
  }
  dict lappend regions $region [lindex $item 0]
}
set ::level_taps {}
set ::level_upper_nets {}
set ::level_leaf_nets {}
set cells [list $::env(TRUNK_INVERTER_CELL) $::env(LEVEL_TAP_CELL)]
set tree_nets [level_tree clk_top $hub_net [dict create west [dict get $regions west]] $cells]
lappend tree_nets {*}[level_tree clk_top $hub_east_net [dict create east [dict get $regions east]] $cells]
lappend tree_nets {*}[level_tree clk_top $hub_local [dict create hub [dict get $regions hub] channel [dict get $regions channel]] $cells]

# Each ring SRAM hangs on a buffer of its own beside its clock pin, on the
# tap of its ring's read gate.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set ring [lindex [split $inst_name /] 0]
  set tap NULL
  foreach entry $::level_taps {
    lassign $entry tap_name items
    foreach item $items {
      if {[string match $ring/* [[[lindex $item 0] getInst] getName]]} {
        set tap [$block findNet ${tap_name}]
      }
    }
  }
  if {$tap eq "NULL"} {
    utl::error FLW 928 "Trunk: no tap holds the read gate of $ring."
  }
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  $iterm connect [trunk_buffer clk_sram_$index $::env(SRAM_CLOCK_CELL) $tap $x $y]
  incr index
}
set ::sram_clock_pins {}

# LITE AND FRONT-END TREES
foreach {prefix clock_mux} [list clk_lite $lite_mux clk_dfe $dfe_mux] {
  set source [[$clock_mux findITerm Y] getNet]
  set sinks {}
  foreach iterm [$source getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  lassign [[$clock_mux findITerm Y] getAvgXY] found x y
  set cells [list $::env(TRUNK_INVERTER_CELL) $::env(TRUNK_INVERTER_CELL)]
  lappend tree_nets {*}[level_tree $prefix $source [dict create all [level_items $sinks]] $cells [list $x $y] 0]
}
global_connect

# FORWARDED LITE CLOCK
# The AXI ports are timed against lite_clk_out at its pin, which the RTL
# takes from the root of the lite tree. The pin gets a buffer of its own on
# the leaf of the lite tree nearest to it, so that the forwarded clock leaves
# with the lite registers' latency and the port paths need no hold padding.
if {[$block findInst lite_clk_out_buffer] eq "NULL"} {
  set port [$block findBTerm lite_clk_out]
  set lite_mux [$block findInst u_clock_reset/u_lite_mux/mux_cell]
  if {$port eq "NULL" || $lite_mux eq "NULL"} {
    utl::error FLW 934 "Trunk: the lite_clk_out pin or the lite mux was not found."
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest NULL
  foreach leaf [clock_leaf_nets [[$lite_mux findITerm Y] getNet]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$nearest eq "NULL" || $distance < $closest} {
          set nearest $leaf
          set closest $distance
          set leaf_x $x
          set leaf_y $y
        }
      }
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 935 "Trunk: no leaf of the lite tree was found."
  }
  set root_net [$port getNet]
  $port disconnect
  # The tree's root keeps no name of a port, or the written netlist would join
  # it to the pin again.
  $root_net rename lite_clock_root
  set port_net [odb::dbNet_create $block lite_clk_out_pin]
  $port_net setSigType CLOCK
  $port connect $port_net
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LITE_PORT_CELL)] lite_clk_out_buffer]
  [$port_buffer findITerm A] connect $nearest
  [$port_buffer findITerm Y] connect $port_net
  $port_buffer setLocation $leaf_x $leaf_y
  $port_buffer setPlacementStatus PLACED
  global_connect
  utl::report "Trunk: lite_clk_out driven from [$nearest getName]"
}

# UPPER NETS
# The trunk, the first levels and the taps get twice the spacing of a signal
# wire, so that a free track lies on each side of them, and the router holds
# every clock net above the leaves to M6 and M7 (MIN_CLK_ROUTING_LAYER).
# They keep the minimum width: the kit's width table for M6 and M7 allows
# 0.032, 0.160, 0.288, 0.416 and 0.544 um only (LEF58_WIDTHTABLE, and the
# deck's M6.W.3 and M7.W.3 forbid even multiples of 32 nm), so the plan's
# double width of 0.064 um is not a legal wire. Run 15 drew it so and
# failed 223 width checks; the router also held a wide wire to the rule's
# 0.064 um of spacing where the kit asks 0.072 um beside a wire wider than
# 0.032 um (two M6 spacing violations). The next legal width, 0.160 um,
# takes five tracks, over the SRAM band where M6 alone crosses the SRAMs.
create_ndr -name clock_trunk -width {M6:M7 0.032} -spacing {M6:M7 0.064}
set upper [concat [lmap net [list $root $trunk $cross_hub $hub_net $hub_east_net $hub_local] {$net getName}] \
             [lmap branch $branches {$branch getName}] $::level_upper_nets]
foreach name $upper {
  assign_ndr -ndr clock_trunk -net $name
}

# NO TREE BUILDER
# Every level down to the leaf buffers is planned above, so the tree
# builder, which would put a root buffer and its own levels on each net, is
# not run. The leaf buffers stand at the centres of their registers.
rename clock_tree_synthesis flow_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  utl::report "Trunk: every clock level is planned, the tree builder is not run"
}
# The flow clones each clock inverter beside its loads ahead of the tree
# builder, which would take the planned inverter stages apart.
rename repair_clock_inverters flow_repair_clock_inverters
proc repair_clock_inverters {args} {
  utl::report "Trunk: the planned inverter stages are kept"
}
puts "Trunk: [llength $tree_nets] gates and local buffers, [llength $::level_leaf_nets] leaf buffers, [llength $::level_taps] taps"
foreach entry $::level_taps {
  lassign $entry tap_name items
  lassign [level_centre $items] x y
  puts [format "Trunk: tap %-28s %5d sinks at (%.1f, %.1f) um" $tap_name [llength $items] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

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
