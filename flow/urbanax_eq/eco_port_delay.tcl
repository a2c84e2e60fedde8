# PORT REGISTER CLOCK DELAY, SIXTH ECO ROUND
# One session at the slow corner, on the fifth round's routed result.
#
# The input budget of soft_ready counts from the mean clock arrival (the
# SDC's at_mean_arrival), and the soft-bit output registers that it feeds
# through the collector's handshake logic are clocked from a branch of the
# east pair's tap, about 20 ps ahead of that mean at SS. The handshake
# logic sits with the collector's other registers, about 170 um west of the
# port and of the output registers, so the path crosses the band twice:
# on run 16's fifth-round routes it took 491 ps from the pin to the
# registers, and setup was -14.2 ps at SS at 32 registers. repair_timing
# had no move left there (an AOI21x1, the largest AOI21, drives the wire
# back east). The registers have slack to give on every other side:
# output setup +351 ps, hold into them +58 ps and from them to the
# outputs +68 ps at FF.
#
# Where setup at them is short, the local buffers two levels above the
# clock pins of the registers of ECO_PORT_DELAY_REGS get
# ECO_PORT_DELAY_CELLS delay cells (ECO_PORT_DELAY_CELL) between them and
# their leaf buffers, so that every
# register below such a local buffer moves later by the same amount. A
# local buffer that already has the cells gets none. Sign-off holds the
# port registers of each clock within 5% of the period of their mean
# arrival; the session stops if a port register of the clock leaves
# ECO_SKEW_LIMIT_PCT of its mean afterwards.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/eco_util.tcl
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
eco_report "port delay before repair"

set block [ord::get_db_block]
eco_snapshot

# The driver of the net on an instance's pin, which must be a buffer
proc eco_tree_driver {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 980 "ECO: [$inst getName]/$pin has no net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 981 "ECO: [$net getName] is driven by [$driver getName] ([[$driver getMaster] getName]), not a buffer"
      }
      return $driver
    }
  }
  utl::error FLW 982 "ECO: [$net getName] has no driver"
}

# Registers at ports of the clock: captured from its input ports or
# launching to its output ports
proc eco_port_clock_pins {clock} {
  set pins [dict create]
  foreach {from to side} [list [all_inputs] [all_registers -data_pins] endpoint \
                                [all_registers -clock_pins] [all_outputs] startpoint] {
    foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set edge [get_property $path [expr {$side eq "endpoint" ? "endpoint_clock" : "startpoint_clock"}]]
      if {$edge in {"" NULL} || [get_name $edge] ne $clock} continue
      set cell [get_cells -quiet -of_objects [get_property $path $side]]
      if {$cell eq ""} continue
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$pin ne ""} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  if {[dict size $pins] == 0} {
    utl::error FLW 983 "ECO: no port register of $clock found"
  }
  return $pins
}

proc eco_clock_spread {clock pins} {
  set arrivals {}
  dict for {name pin} $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      utl::error FLW 984 "ECO: no clock arrival at $name"
    }
    lappend arrivals $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
  set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
  utl::report [format "ECO: %s: %d port registers, mean %.1f ps, earliest %.1f ps before, latest %.1f ps after" \
                 $clock [dict size $pins] $mean $early $late]
  return [tcl::mathfunc::max $early $late]
}

set registers {}
foreach pattern $::env(ECO_PORT_DELAY_REGS) {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    utl::error FLW 985 "ECO: no register matches $pattern"
  }
  lappend registers {*}$found
}
# The cells go in only where setup at the registers is short. On a run
# whose routes leave it met, the round adds none.
set data_pins {}
foreach register $registers {
  lappend data_pins {*}[get_pins -quiet [get_full_name $register]/D]
}
if {[llength $data_pins] == 0} {
  utl::error FLW 974 "ECO: no data pin found on $::env(ECO_PORT_DELAY_REGS)"
}
set paths [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  utl::error FLW 975 "ECO: no timed path to $::env(ECO_PORT_DELAY_REGS)"
}
set worst [get_property [lindex $paths 0] slack]
utl::report [format "ECO: worst setup at %s: %.2f ps" $::env(ECO_PORT_DELAY_REGS) $worst]
set locals [dict create]
if {$worst < 0} {
  set short $registers
} else {
  set short {}
  utl::report "ECO: setup is met there, and no delay cell goes in"
}
foreach register $short {
  set inst [sta::sta_to_db_inst $register]
  if {$inst eq "NULL"} {
    utl::error FLW 989 "ECO: [get_full_name $register] is not in the database"
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    utl::error FLW 988 "ECO: [$inst getName] matches $::env(ECO_PORT_DELAY_REGS) and has no clock pin"
  }
  set leaf [eco_tree_driver $inst CLK]
  set local [eco_tree_driver $leaf A]
  dict set locals [$local getName] $local
}
set clock $::env(ECO_PORT_DELAY_CLOCK)
set pins [eco_port_clock_pins $clock]
eco_clock_spread $clock $pins

set index 0
dict for {name local} $locals {
  set net [[$local findITerm Y] getNet]
  set loads {}
  set placed 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match eco_port_delay_* [$load getName]]} {
      incr placed
    }
    lappend loads [get_pins [$load getName]/[[$iterm getMTerm] getName]]
  }
  if {$placed} {
    utl::report "ECO: $name already drives a delay cell, and gets none"
    continue
  }
  set before [get_property [lindex $loads 0] arrival_max_rise]
  set box [$local getBBox]
  set dbu [$block getDbUnitsPerMicron]
  for {set cell 0} {$cell < $::env(ECO_PORT_DELAY_CELLS)} {incr cell} {
    set net [[$local findITerm Y] getNet]
    # The names given are prefixes, to which insert_buffer adds a number.
    set made [insert_buffer -buffer_cell $::env(ECO_PORT_DELAY_CELL) -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name eco_port_delay_$index -net_name eco_port_delay_net_$index]
    set delay [$block findInst [get_full_name $made]]
    if {$delay eq "NULL"} {
      utl::error FLW 986 "ECO: delay cell eco_port_delay_$index was not made"
    }
    [[$delay findITerm A] getNet] setSigType CLOCK
    [[$delay findITerm Y] getNet] setSigType CLOCK
    incr index
  }
  set count 0
  foreach load $loads {
    incr count [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $load]]/Y]] -filter direction==input]]
  }
  utl::report [format "ECO: %d delay cells below %s, %d registers below, their leaves' input from %.1f to %.1f ps" \
                 $::env(ECO_PORT_DELAY_CELLS) $name $count $before [get_property [lindex $loads 0] arrival_max_rise]]
}
utl::report "ECO: $index delay cells below [dict size $locals] local buffers"

eco_legalize
set spread [eco_clock_spread $clock $pins]
set limit [expr {[get_property [get_clocks $clock] period] * $::env(ECO_SKEW_LIMIT_PCT) / 100.0}]
if {$spread > $limit} {
  utl::error FLW 987 [format "ECO: a port register of %s is %.1f ps from the mean, above %.1f ps" $clock $spread $limit]
}
eco_report "port delay after repair"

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
utl::report "ECO: [llength [eco_changed]] cells and [llength $nets] nets changed in port delay"
write_db $::env(ECO_OUTPUT)
