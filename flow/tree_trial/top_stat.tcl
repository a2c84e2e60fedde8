# BUDGET TABLE OF THE TOP TREE
# One mode at the slow corner, on the trial's global-route parasitics.
# Latencies count from the clock's pin, levels are the cells on the way.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(TRIAL_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::env(SIGNOFF_MODE) $::env(TRIAL_MODE)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
read_spef [file rootname $::env(TRIAL_SPEF)]_slow.spef
set_propagated_clock [all_clocks]
report_worst_slack -max
set mode $::env(TRIAL_MODE)

# The latency of the edge that the clock's rising source edge launches,
# whichever way the pin sees it after inverting stages.
proc arrival {name} {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} {
      set edge [[sta::find_clock $clock] time rise]
      return [list [expr {([$path arrival] - $edge) * 1e12}] $path]
    }
  }
  error "no clock reaches $name"
}

proc row {name values {limit ""}} {
  set values [lsort -real $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  set verdict ""
  if {$limit ne ""} {
    set verdict [expr {$high <= $limit - 20 ? "pass, 20 ps spare" : ($high <= $limit ? "within limit, under 20 ps spare" : "OVER")}]
  }
  puts [format "TRIAL %-6s %-44s %5d  %7.1f %7.1f  %6s  %s" $::mode $name [llength $values] $low $high $limit $verdict]
}

# Sink classes by the planned buffer or gate that their path passes.
proc sink_class {path} {
  set class other
  set levels 0
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    incr levels
    if {[regexp {^(clk_top_[a-z]+)(_tap_[0-9]+)?(_local_[0-9]+)?/} $name -> first tap local]} {
      set class $first[expr {$local ne "" ? "_local" : ""}]
    } elseif {[regexp {^u_ring[0-9]/u_read_gate} $name]} {
      set class ring_gate
    } elseif {[regexp {^u_dispatcher/u_table_gate} $name]} {
      set class table_gate
    } elseif {[regexp {^clk_sram_} $name]} {
      set class sram
    } elseif {[regexp {^clk_(lite|dfe)} $name -> which]} {
      set class $which
    }
  }
  return [list $class $levels]
}

set classes [dict create]
set levels [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_partition* $name]} {
    continue
  }
  # In shift the gates' test enable is held at 1, and OpenSTA passes no
  # clock through such a gate, so its registers are counted apart.
  if {[catch {arrival $name} found]} {
    dict lappend classes unclocked 0.0
    dict lappend levels unclocked 0
    continue
  }
  lassign $found value path
  lassign [sink_class $path] class count
  if {[string match *lite_divider* $name]} {
    set class lite_divider
  }
  dict lappend classes $class $value
  dict lappend levels $class $count
}

puts [format "TRIAL %-6s %-44s %5s  %7s %7s  %6s" mode row sinks min max limit]
set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
row "pin and test mux" [lindex [arrival u_clock_reset/u_core_mux/mux_cell/Y] 0]
set gate_values {}
set pin_values {}
foreach index {0 1 2 3} {
  lappend gate_values [lindex [arrival u_clock_reset/u_eq_gate$index/gate_cell/CLK] 0]
  # In shift the gates' test enable is held at 1, and OpenSTA passes no
  # clock through them, so the partitions' pins go unclocked there.
  if {![catch {arrival u_partition$index/eq_clk} found]} {
    lappend pin_values [lindex $found 0]
  }
}
row "regional gates' clock pins" $gate_values 150
set partition_flops {}
if {[llength $pin_values] > 0} {
  row "partition clock pins" $pin_values
  lassign $::env(TRIAL_PARTITION_TREE_PS) tree_low tree_high
  set partition_flops [list [expr {[tcl::mathfunc::min {*}$pin_values] + $tree_low}] \
                            [expr {[tcl::mathfunc::max {*}$pin_values] + $tree_high}]]
  row "partition flops (pin + partition tree $tree_low to $tree_high)" $partition_flops 595
} else {
  puts [format "TRIAL %-6s %-44s  no clock reaches them in this mode" $mode "partition clock pins"]
}
row "hub buffer output" [lindex [arrival clk_trunk_hub/Y] 0]
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_top_[a-z]+_tap_[0-9]+$} [$inst getName]]} {
    lappend taps [lindex [arrival [$inst getName]/Y] 0]
  }
}
row "taps (first level and tap)" $taps
set top_flops {}
dict for {class values} $classes {
  set counts [lsort -unique -integer [dict get $levels $class]]
  row "$class (levels [join $counts ,])" $values
  if {$class ni {lite lite_divider dfe sram unclocked}} {
    lappend top_flops {*}$values
  }
}
row "top flops, every class" $top_flops 350
set window [concat $top_flops $partition_flops]
set low [tcl::mathfunc::min {*}$window]
set high [tcl::mathfunc::max {*}$window]
puts [format "TRIAL %-6s %-44s %5s  %7.1f %7.1f  %6s  %s" $mode "domain window (top and partition flops)" "" $low $high 100 \
  [expr {$high - $low <= 80 ? "pass, 20 ps spare" : ($high - $low <= 100 ? "within limit, under 20 ps spare" : "OVER")}]]
if {[dict exists $classes lite]} {
  row "lite flops" [dict get $classes lite] 420
}
if {[dict exists $classes dfe]} {
  row "dfe flops" [dict get $classes dfe]
}

# The path of the latest sink of each class, pin by pin.
proc trace {name} {
  if {[catch {arrival $name} found]} {
    puts "TRACE $::mode $name: $found"
    return
  }
  lassign $found value path
  foreach pin [$path pins] {
    set pin_name [get_full_name $pin]
    set cell ""
    if {![catch {get_cells -of_objects $pin} inst] && $inst ne ""} {
      set cell [get_property $inst ref_name]
    }
    set value [expr {[catch {arrival $pin_name} found] ? "-" : [format %.1f [lindex $found 0]]}]
    puts [format "TRACE %-6s %-60s %-24s %7s" $::mode $pin_name $cell $value]
  }
}
set latest [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_partition* $name] || [catch {arrival $name} found]} {
    continue
  }
  lassign $found value path
  set class [lindex [sink_class $path] 0]
  if {![dict exists $latest $class] || [lindex [dict get $latest $class] 0] < $value} {
    dict set latest $class [list $value $name]
  }
}
dict for {class entry} $latest {
  puts "TRACE $mode latest of $class"
  catch {trace [lindex $entry 1]}
}
if {$mode eq "func"} {
  trace u_partition0/eq_clk
}
