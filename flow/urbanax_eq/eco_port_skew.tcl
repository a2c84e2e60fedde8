# PORT SKEW, FOURTH ECO ROUND
# One session at the slow corner. Sign-off holds the registers on the port
# paths of each clock within 5% of the period of their mean clock
# arrival. On run 14's third round, u_clock_reset/u_lite_reset_sync/stage2_reg
# was clocked at 407.2 ps against the lite_clk port registers' mean of
# 525.6 ps (118.4 ps, limit 5% of the period, 111.1 ps), because the lite
# tree's first tap reaches it ahead of the AXI registers. This session's
# own mean takes every register on a port path of the clock at SS, and read
# the same register 138.7 ps before its mean of 598.5 ps.
#
# For each clock of ECO_SKEW_CLOCKS, a port register clocked more than
# ECO_SKEW_LIMIT_PCT of the period before the mean gets delay cells
# (ECO_SKEW_CELL) on its clock pin, one at a time, up to ECO_SKEW_MAX_CELLS.
# Registers clocked late are reported and left: a delay cell can only make
# an early register later.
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
eco_report "port skew before repair"

set block [ord::get_db_block]
eco_snapshot

# The registers of one clock on paths from its input ports and to its
# output ports, by their clock pins
proc eco_port_registers {clock} {
  set pins [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set capture [get_property $path endpoint_clock]
    if {$capture in {"" NULL} || [get_name $capture] ne $clock} continue
    set end [get_property $path endpoint]
    if {$end in {"" NULL} || [get_property $end is_port]} continue
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq ""} continue
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch [get_property $path startpoint_clock]
    if {$launch in {"" NULL} || [get_name $launch] ne $clock} continue
    set start [get_property $path startpoint]
    if {$start in {"" NULL} || [get_property $start is_port]} continue
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} continue
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return $pins
}

proc eco_clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    utl::error FLW 990 "ECO: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

set master [[ord::get_db] findMaster $::env(ECO_SKEW_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 991 "ECO: no cell $::env(ECO_SKEW_CELL)"
}
set index 0
foreach clock $::env(ECO_SKEW_CLOCKS) {
  set pins [eco_port_registers $clock]
  if {[dict size $pins] == 0} {
    utl::error FLW 992 "ECO: no port register of $clock found"
  }
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$period * $::env(ECO_SKEW_LIMIT_PCT) / 100.0}]
  for {set pass 0} {$pass < $::env(ECO_SKEW_MAX_CELLS)} {incr pass} {
    set total 0.0
    dict for {name pin} $pins {
      set total [expr {$total + [eco_clock_arrival $pin]}]
    }
    set mean [expr {$total / [dict size $pins]}]
    set early {}
    dict for {name pin} $pins {
      set arrival [eco_clock_arrival $pin]
      if {$arrival < $mean - $limit} {
        lappend early $name
        utl::report "ECO: $clock port register $name at [format %.1f $arrival] ps, mean [format %.1f $mean] ps"
      } elseif {$pass == 0 && $arrival > $mean + $limit} {
        utl::warn FLW 993 "ECO: $clock port register $name at [format %.1f $arrival] ps is late against the mean [format %.1f $mean] ps, and is left"
      }
    }
    utl::report "ECO: $clock: [dict size $pins] port registers, mean [format %.1f $mean] ps, [llength $early] early by more than [format %.1f $limit] ps"
    if {[llength $early] == 0} break
    foreach name $early {
      set pin [dict get $pins $name]
      insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins [list $pin] \
        -buffer_name eco_skew_$index -net_name eco_skew_net_$index
      set register [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      [[$register findITerm CLK] getNet] setSigType CLOCK
      incr index
    }
  }
}
utl::report "ECO: $index delay cells on port registers' clock pins"
eco_legalize
eco_report "port skew after repair"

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
utl::report "ECO: [llength [eco_changed]] cells and [llength $nets] nets changed in port skew"
write_db $::env(ECO_OUTPUT)
