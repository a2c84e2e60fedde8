# CLOCK ECO ON THE ROUTED TOP
# Sourced by eco_route.tcl ahead of the data repairs, with extracted
# parasitics loaded.
set block [ord::get_db_block]

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new clock net has no extracted wire until it is routed. Its wire is
# taken as 1.2 times its half perimeter at the clock layer's capacitance, so
# that the repairs after this see its leaves at about their routed arrival.
proc eco_clock_load {net} {
  set box [$net getTermBBox]
  set microns [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set_load [expr {1.2 * $microns * $::env(ECO_CLOCK_WIRE_FF_PER_UM)}] [get_nets [$net getName]]
}

# PORT REGISTER BRANCH
# The soft-bit port registers sit at the far end of a branch of the register
# tree about 180 um long, and reach the pins about 60 ps after the mean of
# the port registers. A repeater halfway along the branch's route drives
# their leaves, so that the port skew limit holds. Leaves where more than a
# quarter of the registers are others keep their place in the tree.
set dbu [$block getDbUnitsPerMicron]
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_PORT_REGISTERS) [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set leaf [eco_clock_driver [$clock getNet]]
  if {$leaf eq "" || !([[[$leaf getInst] getMaster] getName] in $::env(TOP_CTS_BUF_LIST))} continue
  set sinks 0
  set foreign 0
  foreach iterm [[$clock getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    if {![string match $::env(ECO_PORT_REGISTERS) [[$iterm getInst] getName]]} {
      incr foreign
    }
  }
  if {$foreign * 4 > $sinks} continue
  set input [[$leaf getInst] findITerm A]
  set parent [eco_clock_driver [$input getNet]]
  if {$parent eq ""} continue
  set wire [expr {[get_property [eco_pin $input] arrival_max_rise]
                  - [get_property [eco_pin $parent] arrival_max_rise]}]
  if {$wire < $::env(ECO_CLOCK_WIRE_PS)} continue
  dict set branches [[$input getNet] getName] [[$leaf getInst] getName] $input
}
set index 0
dict for {name leaves} $branches {
  set net [$block findNet $name]
  lassign [eco_iterm_xy [eco_clock_driver $net]] x0 y0
  set xs 0
  set ys 0
  set pins {}
  dict for {leaf input} $leaves {
    lassign [eco_iterm_xy $input] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    lappend pins [eco_pin $input]
  }
  # Halfway along the branch's route, down the vertical channel first
  set count [dict size $leaves]
  set x1 [expr {$xs / $count}]
  set y1 [expr {$ys / $count}]
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0}]
  if {$half <= abs($y1 - $y0)} {
    set x [expr {$x0 / double($dbu)}]
    set y [expr {($y0 + ($y1 > $y0 ? $half : -$half)) / $dbu}]
  } else {
    set rest [expr {$half - abs($y1 - $y0)}]
    set x [expr {($x0 + ($x1 > $x0 ? $rest : -$rest)) / $dbu}]
    set y [expr {$y1 / double($dbu)}]
  }
  insert_buffer -buffer_cell $::env(TRUNK_ROOT_CELL) -net [get_nets $name] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_clock_repeater_$index -net_name eco_clock_repeater_net_$index
  set input [lindex [dict values $leaves] 0]
  [$input getNet] setSigType CLOCK
  eco_clock_load [$input getNet]
  utl::report "ECO: repeater $index on $name at [format "%.1f %.1f" $x $y] drives [dict keys $leaves]"
  incr index
}

# LEAF SPLITS
# A leaf of registers whose clock pins see a slew over the limit is split by
# a copy of its buffer on the same input net, which takes the registers on
# the far side of the leaf's longer extent.
set splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [eco_clock_driver $net]
  if {$driver eq "" || !([[[$driver getInst] getMaster] getName] in $::env(TOP_CTS_BUF_LIST))} continue
  set sinks {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set sinks {}
      break
    }
    lappend sinks $iterm
    set worst [expr {max($worst, [get_property [eco_pin $iterm] slew_max_rise])}]
  }
  if {[llength $sinks] >= 4 && $worst > $::env(ECO_CLOCK_SLEW_PS)} {
    lappend splits $net $driver $sinks $worst
  }
}
foreach {net driver sinks worst} $splits {
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set middle [lindex [eco_iterm_xy $driver] $axis]
  set far {}
  foreach iterm $sinks {
    if {[lindex [eco_iterm_xy $iterm] $axis] < $middle} {
      lappend far $iterm
    }
  }
  if {[llength $far] * 2 < [llength $sinks] / 2} {
    set far {}
    foreach iterm $sinks {
      if {[lindex [eco_iterm_xy $iterm] $axis] >= $middle} {
        lappend far $iterm
      }
    }
  }
  set name [[$driver getInst] getName]_split
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  set output [odb::dbNet_create $block [$net getName]_split]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$copy findITerm Y] connect $output
  set xs 0
  set ys 0
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
    lassign [eco_iterm_xy $iterm] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  $copy setLocation [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]
  $copy setPlacementStatus PLACED
  eco_clock_load $output
  utl::report "ECO: [$net getName] split at [format %.1f $worst] ps, [llength $far] of [llength $sinks] registers on $name"
}
