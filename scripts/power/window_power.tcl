foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# CLOCK
# Power needs no timing, and every pin takes its traced rate, so the only
# clock is a virtual one that scales the traced toggles to a cycle. A real
# clock would give its pins its own rate even where a gate stopped it.
set_cmd_units -time ns
create_clock -name window -period $::env(POWER_PERIOD_NS)

# ACTIVITY OF ONE TRACED NET
# The activity file of a window calls this once for each net of its scope.
proc window_activity {name activity duty} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    # An output port fed by an assign (lite_clk_out) has no net of its own
    # name, and the net behind it is traced under the net's name.
    if {[get_ports -quiet $name] eq ""} {
      incr ::window_missing
      lappend ::window_lost $name
    }
    return
  }
  set_power_activity -pins [get_pins -of_objects $net] -activity $activity -duty $duty -clock window
  set ::window_traced([[sta::sta_to_db_net $net] getName]) 1
}

foreach {scope saif report} $::env(POWER_RUNS) {
  puts "window $saif, scope $scope"
  array unset ::previous
  array set ::previous [array get ::window_traced]
  array unset ::window_traced
  set ::window_missing 0
  set ::window_lost {}

  set activity $report.activity.tcl
  set note [exec python3 $::env(POWER_SCRIPTS)/window_report.py activity --scope $scope \
    --period-ns $::env(POWER_PERIOD_NS) --out $activity $saif]
  if {$note ne ""} {
    puts $note
  }
  source $activity
  puts "window $saif: $::window_missing nets of the trace not in the netlist"

  # A net left out of this window must not keep the rate of the one before.
  foreach name [array names ::previous] {
    if {![info exists ::window_traced($name)]} {
      unset_power_activity -pins [get_pins -of_objects [get_nets $name]]
    }
  }

  # TRACE COVERAGE
  # An untraced net counts as unconnected when it lacks a driver or a load,
  # and as constant when a tie cell drives it. Every other one is a miss, and
  # clock nets are counted again on their own.
  set counts [dict create traced 0 constant 0 unconnected 0 untraced 0 untraced_clock 0]
  set untraced [open $report.untraced w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[info exists ::window_traced($name)]} {
      dict incr counts traced
      continue
    }
    set drivers 0
    set loads 0
    set tied 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        incr drivers
        if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    foreach term [$net getBTerms] {
      switch [$term getIoType] {
        INPUT {incr drivers}
        OUTPUT {incr loads}
        default {incr drivers; incr loads}
      }
    }
    if {$drivers == 0 || $loads == 0} {
      set kind unconnected
    } elseif {$tied} {
      set kind constant
    } else {
      set kind untraced
      if {[$net getSigType] eq "CLOCK"} {
        dict incr counts untraced_clock
      }
    }
    dict incr counts $kind
    puts $untraced "$kind $name"
  }
  foreach name $::window_lost {
    puts $untraced "missing $name"
  }
  close $untraced
  set summary [open $report.coverage w]
  dict for {kind count} $counts {
    puts $summary "$kind $count"
  }
  puts $summary "missing $::window_missing"
  close $summary
  puts "window $saif, scope $scope: $counts"

  report_activity_annotation > $report.annotation
  report_power -format json -digits 4 > $report
}
