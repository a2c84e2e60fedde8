# PLANNED CLOCK TRUNK (TRIAL VARIANT)
# The tree starts at eq_clk in the middle of the north edge. A root buffer
# below the pin drives one tap buffer in the middle of each quarter of the
# logic, and each register goes to the nearest tap. The tree builder gets
# only the tap nets, so the trunk stays at two fixed LVT stages.
source $::env(PROJECT_DIR)/flow/clock_pre.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/place_near.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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
utl::report "Trunk: [llength $placement_buffers] placement buffers taken off the clock net"

# LOGIC AREA
# The taps split the core west of the SRAMs into equal columns.
set logic_east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set logic_east [expr {min($logic_east, [[$inst getBBox] xMin])}]
  }
}
set logic_west [$core xMin]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set taps $::env(PARTITION_TRUNK_TAPS)
set column [expr {($logic_east - $logic_west) / $taps}]

# ROOT AND TAPS
set port [$block findBTerm eq_clk]
set root [$port getNet]
# The port may drive one input buffer, whose output is then the clock net.
set loads [$root getITerms]
if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set root [[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set sinks {}
foreach iterm [$root getITerms] {
  lappend sinks $iterm
}

proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  place_near $inst $x $y
  return $output
}

set trunk [trunk_buffer clk_trunk_root $::env(TRUNK_ROOT_CELL) $root $pin_x \
             [expr {[$core yMax] - round(1.0 * $dbu)}]]
set tap_nets {}
for {set index 0} {$index < $taps} {incr index} {
  set x [expr {round($logic_west + ($index + 0.5) * $column)}]
  lappend tap_nets [trunk_buffer clk_trunk_tap$index $::env(TRUNK_TAP_CELL) $trunk $x $middle_y]
}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set index [expr {min($taps - 1, max(0, int(($x - $logic_west) / $column)))}]
  set mterm [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  $iterm disconnect
  [$inst findITerm $mterm] connect [lindex $tap_nets $index]
}
global_connect

# The tap nets and every net behind a clock gate go to the tree builder.
set ::trunk_nets [list [$root getName] [$trunk getName]]
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $::trunk_nets} {
    continue
  }
  set sinks 0
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } else {
      incr sinks
    }
  }
  if {$driven && $sinks > 0} {
    lappend tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 50 \
                       -sink_clustering_max_diameter 100 -repair_clock_nets \
                       -buf_list $::env(TRUNK_CTS_BUF_LIST) -clk_nets $tree_nets]
utl::report "Trunk: [llength $sinks] sinks on $taps taps"
