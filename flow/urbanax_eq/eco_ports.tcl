# PORT CHAINS, FOURTH ECO ROUND
# One session at the slow corner on the third round's routed top. The
# soft-bit port registers sit at the east end of the horizontal channel and
# the soft_data ports on the east edge beside the SRAM band, so each output
# net climbs through the sliver between u_partition3 and the core edge.
# Three rounds of repair had left a chain of nine buffers on the two worst
# of these outputs, placed back and forth along the channel (run 12:
# soft_data[12] ran east to x = 465 um, west to 437, north through the
# sliver and west again to 381 before it reached its port at x = 474), and
# a repeater that the third round put halfway was legalized 50 um from the
# sliver, beside its load.
#
# This step takes out the buffer chain of each output with less than
# ECO4_PORT_MARGIN_PS of setup at SS and builds a new one along the route
# that the router takes: from the first cell that is not a buffer, along the
# channel to its east end, through the sliver, and into the strip between
# u_partition3 and the SRAM band (ECO4_ROUTE_UM, the channel's and the
# strip's east ends). A repeater stands at each corner of that route and at
# most ECO4_REPEATER_SPACING_UM apart where the route runs over free rows.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/eco_util.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/place_near.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
eco_report "ports on [join $::env(CORNERS) {, }] before the new chains"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_snapshot

# OUTPUTS SHORT OF SETUP
proc eco_port_slack {port} {
  set paths [find_timing_paths -to $port -path_delay max]
  if {[llength $paths] == 0} {
    utl::error FLW 981 "ECO: no timed path ends at [get_full_name $port]"
  }
  return [get_property [lindex $paths 0] slack]
}

set short {}
foreach port [get_ports $::env(ECO4_PORT_PATTERN)] {
  if {[get_property $port direction] ne "output"} continue
  set slack [eco_port_slack $port]
  if {$slack < $::env(ECO4_PORT_MARGIN_PS)} {
    lappend short [get_full_name $port] $slack
    utl::report "ECO: [get_full_name $port] has [format %.1f $slack] ps of setup"
  }
}
if {[llength $short] == 0} {
  utl::warn FLW 982 "ECO: no $::env(ECO4_PORT_PATTERN) output is short of setup"
}

# THE BUFFER CHAIN IN FRONT OF A PORT
# Back from the port, each buffer whose output drives only the next stage.
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_port_chain {bterm} {
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set driver [eco_net_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 983 "ECO: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [eco_net_loads $net] != 1} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $chain $net $driver]
}

proc eco_inside_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Repeater points from the source cell through the route's corners to the
# port, in database units
proc eco_route_points {source_xy port_xy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set corners [list $source_xy]
  foreach {x y} $::env(ECO4_ROUTE_UM) {
    lappend corners [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  set spacing [expr {$::env(ECO4_REPEATER_SPACING_UM) * $dbu}]
  # The first repeater stands beside the source cell.
  set points [list $source_xy]
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, int(ceil(double($length) / $spacing)))}]
    for {set k 1} {$k < $pieces} {incr k} {
      set x [expr {round($x0 + ($x1 - $x0) * double($k) / $pieces)}]
      set y [expr {round($y0 + ($y1 - $y0) * double($k) / $pieces)}]
      if {![eco_inside_macro $x $y]} {
        lappend points [list $x $y]
      }
    }
    lappend points [list $x1 $y1]
  }
  return $points
}

set master [[ord::get_db] findMaster $::env(ECO4_REPEATER_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 984 "ECO: no cell $::env(ECO4_REPEATER_CELL)"
}
set removed 0
set added 0
set index 0
foreach {name slack} $short {
  set bterm [$block findBTerm $name]
  lassign [eco_port_chain $bterm] chain source driver
  set port_net [$bterm getNet]
  utl::report "ECO: $name: [llength $chain] buffers from [[$driver getInst] getName] ([join [lmap inst $chain {$inst getName}] {, }])"
  set touched {}
  foreach inst $chain {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
        $iterm disconnect
      }
    }
  }
  foreach inst $chain {
    odb::dbInst_destroy $inst
    incr removed
  }
  # The nets between the old buffers are left without pins.
  foreach net [lsort -unique $touched] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set source_box [[$driver getInst] getBBox]
  set source_xy [list [$source_box xMax] [expr {([$source_box yMin] + [$source_box yMax]) / 2}]]
  set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set points [eco_route_points $source_xy [list [$port_box xMin] [$port_box yMin]]]
  set input $source
  for {set k 0} {$k < [llength $points]} {incr k} {
    lassign [lindex $points $k] x y
    set cell [odb::dbInst_create $block $master "eco_port_repeater_${index}_$k"]
    $cell setSourceType TIMING
    place_near $cell $x $y
    [$cell findITerm A] connect $input
    if {$k == [llength $points] - 1} {
      set output $port_net
    } else {
      set output [odb::dbNet_create $block "eco_port_net_${index}_$k"]
      $output setSigType SIGNAL
    }
    [$cell findITerm Y] connect $output
    set input $output
    incr added
    utl::report "ECO: $name: repeater $k at [expr {double([lindex [$cell getLocation] 0]) / $dbu}] [expr {double([lindex [$cell getLocation] 1]) / $dbu}]"
  }
  incr index
}
global_connect
utl::report "ECO: $removed buffers removed and $added repeaters placed on [expr {[llength $short] / 2}] outputs"
eco_legalize

# The new nets have no wires. Every net is estimated from placement here,
# the routed ones too, so this figure is a check of the new chains and not
# sign-off's.
estimate_parasitics -placement
foreach {name slack} $short {
  utl::report "ECO: $name: [format %.1f [eco_port_slack [get_ports $name]]] ps of setup with every net estimated from placement (was [format %.1f $slack] ps routed)"
}
report_checks -to [get_ports [dict keys $short]] -format full_clock_expanded -fields {cap slew fanout} -group_path_count 4 -endpoint_path_count 1
report_check_types -max_slew -max_capacitance -violators

set nets [eco_changed_nets]
set listing [open [file rootname $::env(ECO_OUTPUT)].nets w]
foreach net $nets {
  puts $listing [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $listing
utl::report "ECO: [llength [eco_changed]] cells and [llength $nets] nets changed in ports"
write_db $::env(ECO_OUTPUT)
