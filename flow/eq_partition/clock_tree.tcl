# PLANNED PARTITION TREE
# The levels above the leaves are built here: a root cell below eq_clk, two
# branches along the long axis to four tap cells, and at each tap the clock
# gates of its quarter together with local cells for its ungated registers.
# The leaves come from the tree builder, or with TREE_LEAF_CELL set from this
# script, so every register sees the same number of levels. Root, tap, local
# and leaf cells may be inverters, as long as every register and gate sees
# an even number of them.
source $::env(PROJECT_DIR)/flow/clock_pre.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The cell goes to the nearest row at the point and is legalized with the
# tree's own buffers after the tree is built.
set ::tree_cells {}
proc tree_place {inst x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  lappend ::tree_cells $inst
}

proc tree_cell {name master input x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 950 "Tree: no cell $master."
  }
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  tree_place $inst $x $y
  return $output
}

proc tree_move {iterm net} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $net
}

# Halves a list of {iterm x y} across its longer side until no group holds
# more than limit sinks or spans more than span_um.
proc tree_groups {sinks limit {span_um 0}} {
  if {[llength $sinks] == 0} {
    return {}
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set span [expr {$span_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && ($span_um == 0 || max($width, $height) <= $span))} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span_um] \
            [tree_groups [lrange $sorted $half end] $limit $span_um]]
}

proc tree_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# Own leaves: a cell at the centre of each group of at most TREE_LEAF_SINKS
# sinks within TREE_LEAF_DIAMETER, fed from the net.
set ::tree_leaf_count 0
proc tree_leaves {net master} {
  foreach group [tree_groups [tree_sinks $net] $::env(TREE_LEAF_SINKS) $::env(TREE_LEAF_DIAMETER)] {
    set leaf [tree_cell clk_tree_leaf$::tree_leaf_count $master $net {*}[tree_centre $group]]
    foreach sink $group {
      tree_move [lindex $sink 0] $leaf
    }
    incr ::tree_leaf_count
  }
}

# BUFFERS FROM PLACEMENT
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

# SINKS OF THE PIN
set port [$block findBTerm eq_clk]
set root [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set gates {}
set registers {}
foreach iterm [$root getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } elseif {[$master isSequential]} {
    lassign [$iterm getAvgXY] found x y
    lappend registers [list $iterm $x $y]
  } else {
    utl::error FLW 951 "Tree: eq_clk reaches [[$iterm getInst] getName] ([$master getName]), which is no register or clock gate."
  }
}

# ROOT, BRANCHES AND TAPS
# The root cell stands at the middle of the core below the pin, so the
# pin's own net carries the 47 um down and the root's net only the two
# branches. With the root at the pin, that vertical wire carried the whole
# H and cost 35 ps on its own. Each branch runs a quarter of the core width
# east or west and feeds taps an eighth of the width either side of its end,
# so every tap sees the same wire. Branches are wires, not buffers, because
# a buffer level there cost 35 ps more than it saved.
set quarter [expr {([$core xMax] - [$core xMin]) / 4}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
# With own leaves each tap has two cells side by side, one for the gates and
# one for the local cells, so that neither drives all of its quarter.
set own_leaves [expr {[info exists ::env(TREE_LEAF_CELL)] && $::env(TREE_LEAF_CELL) ne ""}]
set root_net [tree_cell clk_tree_root $::env(TREE_ROOT_CELL) $root $pin_x $middle_y]
set trunk_nets [list $root $root_net]
set taps {}
foreach offset {-3 -1 1 3} {
  set x [expr {$pin_x + $offset * $quarter / 2}]
  set name clk_tree_tap[llength $taps]
  set tap_net [tree_cell $name $::env(TREE_TAP_CELL) $root_net $x $middle_y]
  set local_net $tap_net
  if {$own_leaves} {
    set local_net [tree_cell ${name}_local $::env(TREE_TAP_CELL) $root_net $x $middle_y]
    lappend trunk_nets $local_net
  }
  lappend taps [list $x $tap_net $local_net]
  lappend trunk_nets $tap_net
}

# TRUNK WIRES
# Double width and spacing halve the resistance of the long trunk wires, the
# pin's own net included.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

proc nearest_tap {taps x} {
  set best 0
  for {set index 1} {$index < [llength $taps]} {incr index} {
    if {abs([lindex $taps $index 0] - $x) < abs([lindex $taps $best 0] - $x)} {
      set best $index
    }
  }
  return $best
}

# CLOCK GATES AT THE TAPS
# A gate joins the tap nearest the middle of its registers and is placed
# beside it. It is sized up, since from the tap it drives its leaves over up
# to 60 um of wire. With own leaves it stands at the middle of its registers
# instead, and the tap net, on double-width wire, carries that distance.
set ::tree_nets {}
set gate_count [lrepeat [llength $taps] 0]
foreach iterm $gates {
  set gate [$iterm getInst]
  set output [[$gate findITerm GCLK] getNet]
  set loads [tree_sinks $output]
  if {[llength $loads] == 0} {
    utl::error FLW 952 "Tree: clock gate [$gate getName] drives nothing."
  }
  lassign [tree_centre $loads] centre_x centre_y
  set index [nearest_tap $taps $centre_x]
  lassign [lindex $taps $index] x net
  tree_move $iterm $net
  $gate swapMaster [[ord::get_db] findMaster $::env(TREE_GATE_CELL)]
  if {$own_leaves} {
    tree_place $gate $centre_x $centre_y
    tree_leaves $output $::env(TREE_GATE_LEAF_CELL)
  } else {
    tree_place $gate $x $middle_y
    lappend ::tree_nets [$output getName]
  }
  lset gate_count $index [expr {[lindex $gate_count $index] + 1}]
}

# LOCAL CELLS FOR UNGATED REGISTERS
# With own leaves a local cell stands at the middle of its group, which spans
# at most TREE_GROUP_DIAMETER.
set by_tap [dict create]
foreach register $registers {
  dict lappend by_tap [nearest_tap $taps [lindex $register 1]] $register
}
set group_span 0
if {$own_leaves} {
  set group_span $::env(TREE_GROUP_DIAMETER)
}
set local_count 0
for {set index 0} {$index < [llength $taps]} {incr index} {
  lassign [lindex $taps $index] x gate_net net
  set sinks {}
  if {[dict exists $by_tap $index]} {
    set sinks [dict get $by_tap $index]
  }
  set groups [tree_groups $sinks $::env(TREE_GROUP_SINKS) $group_span]
  foreach group $groups {
    set point [list $x $middle_y]
    if {$own_leaves} {
      set point [tree_centre $group]
    }
    set local [tree_cell clk_tree_local$local_count $::env(TREE_LOCAL_CELL) $net {*}$point]
    foreach sink $group {
      tree_move [lindex $sink 0] $local
    }
    if {$own_leaves} {
      tree_leaves $local $::env(TREE_LEAF_CELL)
    } else {
      lappend ::tree_nets [$local getName]
    }
    incr local_count
  }
  utl::report "Tree: tap at x [format %.1f [expr {double($x) / $dbu}]] um, [lindex $gate_count $index] clock gates,\
    [llength $sinks] ungated registers on [llength $groups] local cells"
}
global_connect

# CLOCK POLARITY
# A register or gate behind an odd number of inverters would be clocked on
# the falling edge, so every one of them is checked once the tree is built.
# The SRAMs join a register's leaf net after this.
proc tree_check_polarity {} {
  set pending [list [list [[[ord::get_db_block] findBTerm eq_clk] getNet] 0]]
  set checked 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    # The tree builder's dummy loads drive no net.
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        continue
      } elseif {[regexp {^BUF} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
        continue
      } elseif {[string match ICG* $master]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] $inverted]
      }
      if {$inverted} {
        utl::error FLW 953 "Tree: [$inst getName] ($master) sees the inverted clock."
      }
      incr checked
    }
  }
  utl::report "Tree: $checked clock pins see the true clock"
}

# The flow clones each clock inverter beside its loads ahead of the tree
# builder, which would take the planned inverter stages apart.
rename repair_clock_inverters flow_repair_clock_inverters
proc repair_clock_inverters {args} {
  utl::report "Tree: the planned inverter stages are kept"
}

if {$own_leaves} {
  # NO TREE BUILDER
  # Every level is built above, so the tree builder is not run. The cells
  # placed here are left to the legalizer.
  utl::report "Tree: $local_count local cells and $::tree_leaf_count leaves, the tree builder is not run"
  rename clock_tree_synthesis tree_builder
  proc clock_tree_synthesis {args} {
    foreach inst $::tree_cells {
      $inst setPlacementStatus PLACED
    }
    tree_check_polarity
  }
  return
}

# LEAVES
# The tree builder splits its list of nets at blanks, so the names go to it
# as one string, without the braces that a Tcl list puts around a name with
# escaped brackets.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(TREE_LEAF_SINKS) \
                       -sink_clustering_max_diameter $::env(TREE_LEAF_DIAMETER) -repair_clock_nets \
                       -buf_list $::env(TREE_LEAF_BUFFERS) -clk_nets [join $::tree_nets]]
utl::report "Tree: leaves below [llength $gates] clock gates and $local_count local buffers"

# The tree builder moves the driver of each of its nets to the middle of the
# sinks unless it is FIRM, and it starts every net with a buffer of its own
# there, above the leaf buffers. Below a gate or local buffer that buffer is
# one level too many, so it is taken out once the tree is built, and the gate
# drives the leaf buffers. The cells placed here are then left to the
# legalizer.
rename clock_tree_synthesis tree_builder
proc clock_tree_synthesis {args} {
  tree_builder {*}$args
  foreach inst $::tree_cells {
    $inst setPlacementStatus PLACED
  }
  set block [ord::get_db_block]
  set removed 0
  foreach name $::tree_nets {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    set leaves {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend leaves $iterm
      }
    }
    foreach iterm $leaves {
      tree_move $iterm $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  utl::report "Tree: $removed root buffers of the tree builder taken out"
  tree_check_polarity
}
