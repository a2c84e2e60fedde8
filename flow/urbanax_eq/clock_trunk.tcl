# PLANNED CLOCK TRUNK
# Left to itself, the tree builder balances the regional gates with the top
# registers and clocks every partition a whole partition tree late. The trunk
# to the gates and the lite divider is therefore built here from fixed
# buffers in the strip, and only the nets below it go to the tree builder.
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
# The mux drives two buffers beside it: the trunk's root and the feed of the
# top tree. The trunk's root drives the divider and one branch buffer midway
# between each pair of gates, and each branch drives its pair.
set strip_y [expr {[[$mux getBBox] yMin] + 4 * round(0.27 * $dbu)}]
set top_loads {}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend top_loads $iterm
  }
}

# The head of the top tree stands at the centre of the registers that it
# clocks, fed from the mux by a strong buffer, so that the tree starts where
# its sinks are.
set sum_x 0
set sum_y 0
set count 0
foreach iterm $top_loads {
  set inst [$iterm getInst]
  if {$inst in $gates || $inst eq $divider || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
set feed [trunk_buffer clk_top_feed $::env(TRUNK_ROOT_CELL) $root [centre_x $mux] $strip_y]
set top_net [trunk_buffer clk_top_head $::env(TRUNK_BRANCH_CELL) $feed \
               [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach iterm $top_loads {
  set inst [$iterm getInst]
  if {$inst in $gates || $inst eq $divider} {
    continue
  }
  trunk_move $inst [[$iterm getMTerm] getName] $top_net
}

# The gate enable registers stand beside their gates in the strip, far from
# the other top registers, so they get a branch of their own.
set strip_net [trunk_buffer clk_strip_head $::env(TRUNK_BRANCH_CELL) $top_net [centre_x $mux] $strip_y]
foreach gate $gates {
  set cell [driver_of [$gate findITerm ENA]]
  while {$cell ne "NULL" && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
    set cell [driver_of [$cell findITerm A]]
  }
  if {$cell eq "NULL" || ![[$cell getMaster] isSequential]} {
    utl::error FLW 923 "Trunk: no enable register found for [$gate getName]."
  }
  trunk_move $cell CLK $strip_net
}
set trunk [trunk_buffer clk_trunk_root $::env(TRUNK_ROOT_CELL) $root [centre_x $mux] $strip_y]
trunk_move $divider CLK $trunk

# The core-side copy of the divider samples it every cycle. On the divider's
# own clock that path stays short, and the hold repair never has to pad the
# divider's output, which is part of the lite_clk source path.
set copy NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset/lite_divider_delayed} [$inst getName]]} {
    set copy $inst
  }
}
if {$copy eq "NULL"} {
  utl::error FLW 924 "Trunk: the divider's core-side copy was not found."
}
trunk_move $copy CLK $trunk

set branches {}
foreach {first second} $gates side {west east} {
  set x [expr {([centre_x $first] + [centre_x $second]) / 2}]
  set branch [trunk_buffer clk_trunk_$side $::env(TRUNK_BRANCH_CELL) $trunk $x $strip_y]
  trunk_move $first CLK $branch
  trunk_move $second CLK $branch
  lappend branches $branch
}
global_connect

# TREES
# Every clock net but the trunk's goes to the tree builder. The nets behind
# the regional gates hold one pin each and are left out too.
set ::trunk_nets [list [$root getName] [$feed getName] [$trunk getName]]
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
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
                       -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
utl::report "Trunk: trees on $tree_nets; trunk nets $::trunk_nets"
