# LATENCY OF EVERY SINK
# The tree of a trial database at one corner, with the global route's
# parasitics where the trial wrote them, or else wires estimated from
# placement and the clock on M5. Latency is the late arrival at the clock
# pin, as in the clock report.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(TRIAL_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[info exists ::env(TRIAL_SPEF)]} {
  read_spef $::env(TRIAL_SPEF)
  set wires "global route"
} else {
  estimate_parasitics -placement
  set wires "placement"
}
report_worst_slack -max
set name $::env(TRIAL_NAME)
set corner $::env(CORNERS)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The cells between the pin and a sink, nearest the pin first.
proc stages_of {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {[set driver [driver_of_net $net]] ne "NULL"} {
    set inst [$driver getInst]
    set stages [linsert $stages 0 $inst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [llength $stages] > 40} {
      utl::error FLW 941 "Trial: the clock path of [[$iterm getInst] getName] does not end at a pin."
    }
    set net [$input getNet]
  }
  return $stages
}

# The arrival of the edge that the rising edge at eq_clk launches, which is
# a falling edge behind an odd number of inverters.
proc arrival_of {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path ne "NULL" && [regexp {^\S+ \S+ \S+ \S+ \^ } [$path tag]]} {
      return [expr {[$path arrival] * 1e12}]
    }
  }
  utl::error FLW 940 "Trial: no clock reaches [[$iterm getInst] getName]."
}

proc inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc slew_of {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] slew_max]
}

# SINKS BY CLASS
set classes {gated ungated sram}
foreach class $classes {
  set latencies($class) {}
  set levels($class) {}
  set worst($class) {}
}
set flops {}
set inverted {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    set iterm [$inst findITerm CLK]
  } elseif {[string match fakeram* $master]} {
    set iterm [$inst findITerm clk]
  } else {
    continue
  }
  if {[$iterm getNet] eq "NULL"} {
    utl::warn FLW 942 "Trial: [$inst getName] has no clock."
    continue
  }
  set stages [stages_of $iterm]
  set class ungated
  if {[string match fakeram* $master]} {
    set class sram
  } else {
    foreach stage $stages {
      if {[string match ICG* [[$stage getMaster] getName]]} {
        set class gated
      }
    }
  }
  set inversions 0
  foreach stage $stages {
    incr inversions [inverting $stage]
  }
  if {$inversions % 2} {
    lappend inverted [$inst getName]
  }
  set latency [arrival_of $iterm]
  lappend latencies($class) $latency
  lappend levels($class) [llength $stages]
  if {$class ne "sram"} {
    lappend flops $latency
  }
  if {$worst($class) eq "" || $latency > [lindex $worst($class) 0]} {
    set worst($class) [list $latency $iterm]
  }
}

proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc level_range {counts} {
  set counts [lsort -integer -unique $counts]
  if {[llength $counts] == 1} {
    return $counts
  }
  return "[lindex $counts 0]-[lindex $counts end]"
}

puts "TRIAL $name corner $corner, wires from $wires"
foreach class $classes {
  if {[llength $latencies($class)] == 0} {
    continue
  }
  lassign [summary $latencies($class)] low mean high
  puts [format "TRIAL %s %-8s sinks %5d min %6.1f mean %6.1f max %6.1f skew %5.1f ps levels %s" $name $class \
          [llength $latencies($class)] $low $mean $high [expr {$high - $low}] [level_range $levels($class)]]
}
lassign [summary $flops] low mean high
puts [format "TRIAL %s %-8s sinks %5d min %6.1f mean %6.1f max %6.1f skew %5.1f ps" $name flops [llength $flops] \
        $low $mean $high [expr {$high - $low}]]
puts "TRIAL $name inverted [llength $inverted] sinks behind an odd number of inverters [lrange $inverted 0 4]"

# CLOCK SLEW
# Every input and output on the tree, from the pin's net down to the sinks,
# and the worst input of each kind of cell.
set worst_slew 0.0
set worst_pin ""
proc pin_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match clk_tree_local* [$inst getName]]} {
    return "gates and local cells"
  } elseif {[regexp {^clk_tree_(root|tap)} [$inst getName]]} {
    return "root and taps"
  } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
    return leaves
  }
  return sinks
}
set kind_slew [dict create]
set pending [list [[[ord::get_db_block] findBTerm eq_clk] getNet]]
set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set slew [slew_of $inst $pin]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin "[$inst getName]/$pin"
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set kind [pin_kind $inst]
    if {![dict exists $kind_slew $kind] || $slew > [dict get $kind_slew $kind]} {
      dict set kind_slew $kind $slew
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set slew [slew_of $inst [[$output getMTerm] getName]]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin "[$inst getName]/[[$output getMTerm] getName]"
    }
    lappend pending [$output getNet]
  }
}
puts [format "TRIAL %s slew worst %.1f ps at %s" $name $worst_slew $worst_pin]
foreach kind {"root and taps" "gates and local cells" leaves sinks} {
  if {[dict exists $kind_slew $kind]} {
    puts [format "TRIAL %s slew at inputs of %s %.1f ps" $name $kind [dict get $kind_slew $kind]]
  }
}

# WORST SINK OF EACH CLASS, LEVEL BY LEVEL
foreach class $classes {
  if {$worst($class) eq ""} {
    continue
  }
  lassign $worst($class) latency iterm
  puts [format "TRIAL %s path %s %s at %.1f ps" $name $class [[$iterm getInst] getName] $latency]
  foreach stage [stages_of $iterm] {
    set input [$stage findITerm A]
    set output [$stage findITerm Y]
    if {$input eq "NULL"} {
      set input [$stage findITerm CLK]
      set output [$stage findITerm GCLK]
    }
    lassign [$input getAvgXY] found x y
    puts [format "TRIAL %s path   %-20s %-44s at %6.1f %5.1f um  in %6.1f slew %5.1f  out %6.1f fanout %d" $name \
            [[$stage getMaster] getName] [$stage getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [arrival_of $input] [slew_of $stage [[$input getMTerm] getName]] [arrival_of $output] \
            [expr {[llength [[$output getNet] getITerms]] - 1}]]
  }
}

# VERDICT
# TRIAL_LIMITS holds the latency, skew and slew limits of this corner in ps,
# with a dash for a figure that is not judged here.
if {[info exists ::env(TRIAL_LIMITS)]} {
  lassign $::env(TRIAL_LIMITS) latency_limit skew_limit slew_limit
  set misses {}
  if {$latency_limit ne "-" && $high > $latency_limit} {
    lappend misses [format "latency %.1f > %s" $high $latency_limit]
  }
  if {$skew_limit ne "-" && $high - $low > $skew_limit} {
    lappend misses [format "skew %.1f > %s" [expr {$high - $low}] $skew_limit]
  }
  if {$slew_limit ne "-" && $worst_slew > $slew_limit} {
    lappend misses [format "slew %.1f > %s" $worst_slew $slew_limit]
  }
  if {[llength $inverted] > 0} {
    lappend misses "[llength $inverted] sinks on the inverted clock"
  }
  if {[llength $misses] == 0} {
    puts "TRIAL $name verdict PASS at $corner"
  } else {
    puts "TRIAL $name verdict FAIL at $corner: [join $misses {, }]"
  }
}
