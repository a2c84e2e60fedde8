proc fail {message} {
  puts stderr "FAIL  $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) cannot be read"
  }
  return $::env($name)
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

foreach name {LEVEL MODE CORNER OUT LIBRARIES TOP_MODULE PARTITION_MODULE PARTITION_CLOCK_PIN CLOCK_ROOTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set out $::env(OUT)
set propagated [expr {![info exists ::env(IDEAL_CLOCKS)] || $::env(IDEAL_CLOCKS) ne "1"}]
file mkdir $out

# LIBRARIES
foreach library $::env(LIBRARIES) {
  if {![file readable $library]} {
    fail "library $library cannot be read"
  }
  read_liberty $library
}

# NETLISTS
if {$level eq "flat"} {
  read_verilog [input_file TOP_NETLIST]
  read_verilog [input_file PARTITION_NETLIST]
  set design $::env(TOP_MODULE)
} elseif {$level eq "partition"} {
  read_verilog [input_file PARTITION_NETLIST]
  set design $::env(PARTITION_MODULE)
} else {
  fail "LEVEL must be flat or partition, not $level"
}
if {![link_design $design]} {
  fail "$design does not link"
}

# A module missing from the netlists becomes a black box. Only the cells
# without a Liberty view by nature (taps, fillers, decaps) may stay one.
set physical {TAPCELL_* FILLER* DECAP*}
set references {}
foreach cell [get_cells -hierarchical *] {
  dict set references [get_property $cell ref_name] 1
}
set unresolved {}
foreach reference [dict keys $references] {
  if {$reference eq $::env(PARTITION_MODULE) || [get_lib_cells -quiet */$reference] ne ""} {
    continue
  }
  set known 0
  foreach pattern $physical {
    if {[string match $pattern $reference]} {
      set known 1
    }
  }
  if {!$known} {
    lappend unresolved $reference
  }
}
if {$unresolved ne ""} {
  fail "cells without a Liberty view: [lrange $unresolved 0 9]"
}

# PARTITION INSTANCES
if {$level eq "flat"} {
  set partitions {}
  foreach instance [get_cells -quiet -filter "ref_name == $::env(PARTITION_MODULE)" *] {
    if {![get_property $instance is_hierarchical]} {
      fail "[get_full_name $instance] is not linked to the partition's netlist"
    }
    lappend partitions [get_full_name $instance]
  }
  if {$partitions eq ""} {
    fail "$design holds no instance of $::env(PARTITION_MODULE)"
  }
  set prefixes {}
  foreach partition $partitions {
    lappend prefixes "$partition/"
  }
} else {
  set partitions {}
  set prefixes {""}
}

# PARASITICS
if {$level eq "flat"} {
  read_spef [input_file TOP_SPEF]
  set partition_spef [input_file PARTITION_SPEF]
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
} else {
  read_spef [input_file PARTITION_SPEF]
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation -> missing unannotated partial partially]} {
  fail "parasitic annotation report not understood"
}

# A driver on a net without loads (an unused input) has nothing to annotate.
set loaded {}
foreach name [concat [split $unannotated "\n"] [split $partially "\n"]] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [[[sta::find_pin $name] term] net]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    fail "unannotated driver $name not found"
  }
  if {$net ni {"" NULL} && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
    lappend loaded $name
  }
}
if {$loaded ne ""} {
  fail "[llength $loaded] loaded drivers lack parasitics: [lrange $loaded 0 4] (see $out/annotation.rpt)"
}

# CONSTRAINTS
# The constraints are read as after the clock tree, so port budgets count
# from the measured mean arrival.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::SIGNOFF_MODE $::env(MODE)
if {$propagated} {
  set ::clock_tree_built 1
}
if {$level eq "flat"} {
  read_sdc [input_file TOP_SDC]
} else {
  read_sdc [input_file PARTITION_SDC]
}
if {[all_clocks] eq ""} {
  fail "the constraints of mode $::env(MODE) create no clock"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The top's constraints derate only its own SRAMs. Flat, the partition's SRAMs
# get the same 10% for their typical-only views as in the partition's own run.
if {$level eq "flat"} {
  set memories {}
  foreach partition $partitions {
    foreach cell [get_cells -quiet -filter "is_memory == 1" $partition/*] {
      lappend memories [get_property $cell ref_name]
    }
  }
  foreach reference [lsort -unique $memories] {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$reference]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$reference]
  }
}

# With its test enable held at 1, OpenSTA disables the clock gate's
# unconditional CLK to GCLK arc and passes no rising clock edge, so every
# register behind the gate would go untimed in shift. The test enable is set
# to 0 at those gates instead, which times them as gates with a free enable.
set opened 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    set_case_analysis 0 $enable
    incr opened
  }
}

# CONSTRAINT CHECKS
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks > $out/check_setup.rpt
set stream [open $out/check_setup.rpt]
set problems {}
set heading ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^Warning 1521:.*/SE\.$} $line]} {
    continue
  }
  if {[regexp {^Warning} $line]} {
    set heading $line
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  # An output port that carries a forwarded clock ends no data path.
  if {[string match "*unconstrained endpoint*" $heading] && [get_ports -quiet $item] ne ""
      && [sta::is_clock_src [sta::find_pin $item]]} {
    continue
  }
  lappend problems "[string trimright [regsub {^Warning: } $heading {}] .]: $item"
}
close $stream
if {$problems ne ""} {
  fail "constraint check: [join [lrange $problems 0 4] {; }] (see $out/check_setup.rpt)"
}

# SLACK
set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
  fail "no timing endpoint"
}
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "mode $::env(MODE)"
puts $summary "corner $::env(CORNER)"
puts $summary "clocks [expr {$propagated ? {propagated} : {ideal}}]"
puts $summary "endpoints $endpoints"
puts $summary "gates_opened $opened"
puts $summary "setup_wns [ps [sta::worst_slack_cmd max]]"
puts $summary "setup_tns [ps [sta::total_negative_slack_cmd max]]"
puts $summary "hold_wns [ps [sta::worst_slack_cmd min]]"
puts $summary "hold_tns [ps [sta::total_negative_slack_cmd min]]"
foreach {side label} {max setup min hold} {
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] 0 2] {
    puts $summary "worst_$label [ps [$end slack]] [get_full_name [$end pin]]"
  }
}

# REGIONAL GATE ENABLES
# Setup at the enable pin of each partition's clock gate, from its register
# in the hub (figure of the specification's clock plan)
if {$level ne "partition"} {
  foreach gate {0 1 2 3} {
    set pin [get_pins -quiet u_clock_reset/u_eq_gate$gate/gate_cell/ENA]
    if {$pin eq ""} {
      fail "no enable pin on regional gate u_eq_gate$gate"
    }
    set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {$ends eq ""} {
      fail "no timed path to the enable of u_eq_gate$gate"
    }
    puts $summary "gate_enable_setup u_eq_gate$gate [ps [[lindex $ends 0] slack]]"
  }
}

# HOLD INSIDE EACH PARTITION
# Register to register inside one partition, for comparison with the
# partition timed alone.
foreach prefix $prefixes {
  set launch {}
  set capture {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match "$prefix*" [get_full_name $pin]]} {
      lappend launch $pin
    }
  }
  # Instance pins only, not ports
  foreach pin [sta::endpoints] {
    if {[string match "$prefix*/*" [get_full_name $pin]]} {
      lappend capture $pin
    }
  }
  if {$launch eq "" || $capture eq ""} {
    fail "no registers inside [expr {$prefix eq {} ? $design : [string trimright $prefix /]}]"
  }
  set ends [find_timing_paths -path_delay min -from $launch -to $capture -group_path_count 1 -sort_by_slack]
  if {$ends eq ""} {
    fail "no register path inside [expr {$prefix eq {} ? $design : [string trimright $prefix /]}]"
  }
  set name [expr {$prefix eq "" ? "alone" : [string trimright $prefix /]}]
  puts $summary "internal_hold $name [ps [[lindex $ends 0] slack]]"
}
close $summary

# WORST PATHS
set paths $out/paths.rpt
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded >> $paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded >> $paths

# CLOCK SINKS
# The latency of a sink, late and early, is its arrival less the time of the
# clock edge that starts it, so it counts from the clock's source port. Each
# sink at the top is named by the first root of CLOCK_ROOTS that its clock
# path passes.
proc active_edge {pin} {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(DFFL|SDFL|DLL)} $reference]} {
    return fall
  }
  if {[regexp {^(DFFH|SDFH|DFFASRH|DHL|ICG|fakeram)} $reference]} {
    return rise
  }
  fail "no active clock edge known for $reference ([get_full_name $pin])"
}

proc latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex [active_edge $pin] $side]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock reaches [get_full_name $pin]"
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
    fail "clock tag of [get_full_name $pin] not understood: [$path tag]"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
  return [list $clock [ps $time] $path]
}

proc region {pin path partitions} {
  set name [get_full_name $pin]
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  set names {}
  foreach step [$path pins] {
    lappend names [get_full_name $step]
  }
  foreach {root pattern} $::env(CLOCK_ROOTS) {
    if {[lsearch -glob $names $pattern] >= 0} {
      return $root
    }
  }
  return other
}

set sinks [open $out/clock_sinks.txt w]
set count 0
foreach pin [sta::all_registers -clock_pins] {
  lassign [latency $pin max] clock late path
  lassign [latency $pin min] - early -
  if {$level eq "flat"} {
    set where [region $pin $path $partitions]
  } else {
    set where partition
  }
  puts $sinks "$where $clock $late $early [get_full_name $pin]"
  incr count
}
close $sinks
if {$count == 0} {
  fail "no register clock pin"
}

# CLOCK GATES
# Gates of the level itself, with the partition each drives through its clock
# pin.
set gates [open $out/clock_gates.txt w]
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set inside 0
  foreach prefix $prefixes {
    if {$prefix ne "" && [string match "$prefix*" $name]} {
      set inside 1
    }
  }
  if {$inside} {
    continue
  }
  set drives -
  foreach partition $partitions {
    set net [get_nets -of_objects [get_pins $partition/$::env(PARTITION_CLOCK_PIN)]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[get_full_name [get_cells -of_objects $driver]] eq $name} {
        set drives $partition
      }
    }
  }
  set clock_pin [get_pins $name/CLK]
  lassign [latency $clock_pin max] clock late -
  lassign [latency $clock_pin min] - early -
  puts $gates "$drives $clock $late $early $name"
}
close $gates

puts "session done: $level $::env(MODE) $::env(CORNER), $endpoints endpoints, $count clock sinks"
exit 0
