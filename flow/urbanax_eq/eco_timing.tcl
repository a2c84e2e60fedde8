# TIMING ECO, SECOND ROUND
# One session a step of TOP_ECO2_STEPS in flow.mk, on the routed database of
# the first round. Each session repairs, legalizes the cells that it changed
# and removes the wires of the nets that it changed, which eco_reroute.tcl
# routes again at the end.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/eco_util.tcl
set step $::env(ECO_STEP)
if {$step eq "shift"} {
  set ::env(SIGNOFF_MODE) shift
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(ECO_HOLD_CELLS)

# PARASITICS
# Nets changed by an earlier session have no wires. They keep placement
# estimates, and so do the nets that the repairs below create, since the
# resizer estimates a changed net from the source set here. The extraction
# overrides the estimate of every routed net.
# With ECO_SPEF given, the routes were extracted in a session of their own
# (eco_extract.tcl), and the wires of this database stay as the router wrote
# them.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {[env_var_exists_and_non_empty ECO_SPEF]} {
  read_spef $::env(ECO_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_OUTPUT)].spef
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
eco_report "$step on [join $::env(CORNERS) {, }] before repair"

set block [ord::get_db_block]
# GLOBAL ROUTES OF THE CHANGED NETS
# The incremental global router's window is open while the step changes
# cells, and the changed nets are routed again globally at the end of the
# session. Before detailed routing (ECO_PARASITICS set to global_routing)
# the next session then estimates them from their global routes, and the
# window opens ahead of any change. On a routed database the window is open
# for the repairs too: in run 18 a session without it ended on signal 11 in
# repair_timing, when the resizer's first cell swap called the global
# router about a net (grt::GlobalRouter::addDirtyNet from swapMaster), and
# the same session with the window open, as the first round's function
# session (eco_route.tcl) has it, repaired that endpoint. There it opens
# after the setup step has taken hold cells out, since remove_buffers on
# routed wires inside the window stops on GRT-0703; eco_reroute.tcl routes
# those nets with the rest.
set eco_global [env_var_equals ECO_PARASITICS global_routing]
set ::eco_window 0
proc eco_open_window {} {
  if {$::eco_window} return
  uplevel #0 {source $::env(FASTROUTE_TCL)}
  uplevel #0 {source $::env(PROJECT_DIR)/flow/urbanax_eq/grt_partitions.tcl}
  global_route -start_incremental
  set ::eco_window 1
}
if {$eco_global || $step ne "setup"} {
  eco_open_window
}
eco_snapshot

# Registers below a clock mux, through buffers and clock gates
proc eco_plain {name} {
  return [string map {\\ ""} $name]
}

proc eco_tree_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend found [eco_plain [$inst getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Hold cells on the worst path of every endpoint short of the setup margin
proc eco_hold_cells_on_setup_paths {margin} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      if {[string match $::env(ECO_HOLD_CELLS) [get_property $cell ref_name]]} {
        dict set names [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $names]
}

# SETUP-CRITICAL NETS
# A session without the slow corner in function must not add delay to the
# nets of paths that the setup step found short of ECO2_CRITICAL_PS at the
# slow corner, so they are dont_touch there and hold is repaired on the
# other branches.
set protected {}
set ::eco_protected [dict create]
if {$step ne "setup"} {
  set listing [open $::env(ECO_CRITICAL)]
  foreach name [split [string trim [read $listing]] "\n"] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      utl::error FLW 967 "ECO: critical net $name is missing"
    }
    lappend protected $net
    dict set ::eco_protected $name 1
  }
  close $listing
  utl::report "ECO: [llength $protected] setup-critical nets held"
  if {[llength $protected]} {
    set_dont_touch $protected
  }
}

# Drivers of the slew misses that repair_design leaves are made two sizes
# stronger. It judges a net by its placement estimate, which on these long
# routed nets is up to a quarter short of the extracted load.
set eco_buffer_sizes {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
proc eco_upsize_slew_drivers {} {
  for {set round 0} {$round < 3} {incr round} {
    if {![eco_upsize_slew_round]} break
  }
}

proc eco_upsize_slew_round {} {
  with_output_to_variable listing {
    report_check_types -max_slew -violators
  }
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach line [split $listing "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {[llength $line] != 5} {
      utl::error FLW 968 "ECO: unparsed slew line: $line"
    }
    set net [get_nets -of_objects [get_pins [lindex $line 0]]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF(x[0-9]+f?)(_ASAP7_75t_[LRS])$} $master -> size suffix]} {
      utl::warn FLW 969 "ECO: slew driver $name ($master) is not a buffer"
      continue
    }
    set index [lsearch $::eco_buffer_sizes $size]
    set next [lindex $::eco_buffer_sizes [expr {min($index + 2, [llength $::eco_buffer_sizes] - 1)}]]
    set stronger [[ord::get_db] findMaster BUF$next$suffix]
    if {$stronger eq "NULL"} {
      utl::error FLW 970 "ECO: no master BUF$next$suffix"
    }
    $inst swapMaster $stronger
    utl::report "ECO: $name from $master to BUF$next$suffix"
  }
  return [dict size $drivers]
}

# Slew misses left after repair_design and the upsizing, at a load far from
# its driver: the router takes some ring read nets from the channels beside
# the ring SRAMs round the SRAMs on M2 and M3, where only M6 crosses them
# (run 15: 250 um of M2 and M3 behind a BUFx24 to a load 82 um away, 0.381
# ns; two nets driven by OA21x2 cells over about 80 um, 0.369 and 0.358 ns).
# repair_design judges such a net by a straight Steiner tree and sees no
# need of a buffer. A repeater drives the missing loads of a net alone, at
# the point of the net's routed wire that lies farthest from both the driver
# and the first of those loads, which on a detour is its far side, and
# otherwise halfway along it.
proc eco_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_wire_points {net step} {
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    if {$op <= 3} {
      set previous ""
    } elseif {$op == 4 || $op == 5} {
      lassign [$decoder getPoint] x y
      if {$previous ne ""} {
        lassign $previous px py
        set length [expr {abs($x - $px) + abs($y - $py)}]
        set count [expr {max(1, $length / $step)}]
        for {set i 1} {$i <= $count} {incr i} {
          lappend points [list [expr {$px + ($x - $px) * $i / $count}] [expr {$py + ($y - $py) * $i / $count}]]
        }
      } else {
        lappend points [list $x $y]
      }
      set previous [list $x $y]
    }
  }
  return $points
}

proc eco_split_slew_wires {} {
  with_output_to_variable listing {
    report_check_types -max_slew -violators
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads [dict create]
  foreach line [split $listing "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {[llength $line] != 5} {
      utl::error FLW 996 "ECO: unparsed slew line: $line"
    }
    set pin [get_pins [lindex $line 0]]
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    dict lappend loads [get_full_name $net] $pin
  }
  set index 0
  dict for {name pins} $loads {
    set net [get_nets $name]
    set first [lindex $pins 0]
    set load_inst [$block findInst [get_full_name [get_cells -of_objects $first]]]
    set db_net [[$load_inst findITerm [get_property $first lib_pin_name]] getNet]
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 997 "ECO: slew net $name has no driving cell"
      continue
    }
    if {[$db_net getSigType] eq "CLOCK"} {
      utl::warn FLW 998 "ECO: slew net $name is a clock net, left to the clock fixes"
      continue
    }
    lassign [eco_point $driver] dx dy
    lassign [eco_point $load_inst] lx ly
    set best [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
    set score -1
    foreach point [eco_wire_points $db_net $dbu] {
      lassign $point x y
      set distance [expr {min(abs($x - $dx) + abs($y - $dy), abs($x - $lx) + abs($y - $ly))}]
      if {$distance > $score} {
        set score $distance
        set best $point
      }
    }
    while {[$block findInst eco_slew_$index] ne "NULL"} {
      incr index
    }
    lassign $best x y
    insert_buffer -buffer_cell $::env(ECO3_REPEATER_CELL) -net $net -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    utl::report [format "ECO: slew repeater eco_slew_%d on %s at (%.1f, %.1f) um, %d loads, driver %s at (%.1f, %.1f)" \
      $index $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $pins] [$driver getName] \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
    incr index
  }
}

# Hold misses that repair_timing leaves, where the shared part of the path
# is setup-critical, get a hold cell at the input pin nearest the endpoint
# whose net is not.
proc eco_mend_hold {margin} {
  set index 0
  for {set round 0} {$round < 3} {incr round} {
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
      set chosen ""
      foreach point [lrange [lreverse [get_property $path points]] 0 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $::eco_protected [get_full_name $net]]} continue
        set chosen $pin
        break
      }
      if {$chosen eq ""} {
        utl::warn FLW 971 "ECO: no free pin for hold on [get_full_name [get_property $path endpoint]]"
        continue
      }
      dict set pins [get_full_name $chosen] $chosen
      utl::report "ECO: hold [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]], cell at [get_full_name $chosen]"
    }
    if {![dict size $pins]} break
    dict for {name pin} $pins {
      insert_buffer -buffer_cell $::env(ECO2_MEND_CELL) -load_pins [list $pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      incr index
    }
    utl::report "ECO: round $round put hold cells at [dict size $pins] pins"
  }
  report_worst_slack -min
}

# A wire of a path short of setup whose delay alone exceeds wire_ps gets a
# repeater halfway between its driver and its load. Buffers that
# repair_design puts on a new net are judged by its placement estimate, and
# run 12 routed two of them 174 and 247 ps apart on the soft-bit outputs.
proc eco_split_slow_wires {margin wire_ps} {
  set block [ord::get_db_block]
  set done [dict create]
  set index 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set driver $previous
      set previous [list $pin $arrival]
      if {$driver eq "" || $pin eq "NULL" || [get_property $pin direction] ne "input"} continue
      lassign $driver source start
      if {[get_property $source direction] ne "output" || $arrival - $start <= $wire_ps} continue
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if {[dict exists $done $name]} continue
      dict set done $name 1
      set boxes {}
      foreach end [list $source $pin] {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell eq ""} continue
        lappend boxes [[$block findInst [get_full_name $cell]] getBBox]
      }
      if {[llength $boxes] != 2} continue
      set x 0
      set y 0
      foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 4.0}]
      }
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(ECO3_REPEATER_CELL) -net $net -load_pins [list $pin] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index
      utl::report "ECO: repeater on $name, [format %.1f [expr {$arrival - $start}]] ps of wire to [get_full_name $pin]"
      incr index
    }
  }
}

switch $step {
  shift {
    # SHIFT HOLD BETWEEN TREES
    # In shift scan_clk reaches the core, lite and dfe_clk trees through
    # their test muxes, and the lite tree no longer follows the divider.
    # Paths within one tree are as in function, where they are repaired with
    # their setup in view, so they are false for hold here.
    set trees [dict create]
    set objects [dict create]
    foreach register [all_registers -cells] {
      set name [eco_plain [get_full_name $register]]
      dict set trees $name core
      dict set objects $name $register
    }
    foreach {tree mux} {dfe u_clock_reset/u_dfe_mux/mux_cell lite u_clock_reset/u_lite_mux/mux_cell} {
      set start [[[$block findInst $mux] findITerm Y] getNet]
      set count 0
      foreach name [eco_tree_registers $start] {
        if {[dict exists $trees $name]} {
          dict set trees $name $tree
          incr count
        }
      }
      if {$count == 0} {
        utl::error FLW 964 "ECO: no register found below $mux"
      }
    }
    set members [dict create core {} dfe {} lite {}]
    dict for {name tree} $trees {
      dict lappend members $tree [dict get $objects $name]
    }
    dict for {tree cells} $members {
      utl::report "ECO: [llength $cells] registers on the $tree tree"
      if {[llength $cells]} {
        set_false_path -hold -from $cells -to $cells
      }
    }
    eco_report "shift between trees"

    # SCAN CLOCK INTO THE LITE TREE
    # In shift the lite mux takes scan_clk from the hub, ahead of the core
    # tree's levels and without the divider, so the lite registers are
    # clocked about 100 ps before the core registers at the fast corner, and
    # a wide mux of lite registers into u_dfe_ingest misses hold on each of
    # its branches. A delay on the mux's scan input alone moves the whole
    # lite tree in shift and leaves function as it is.
    # A later round finds the delay in place and adds none.
    set mux_pin [get_pins $::env(ECO2_LITE_SCAN_PIN)]
    set placed 0
    foreach inst [$block getInsts] {
      if {[string match *eco_lite_scan_delay_* [$inst getName]]} {
        incr placed
      }
    }
    utl::report "ECO: $placed delay cells already on the lite mux's scan input"
    for {set index $placed} {$index < $::env(ECO2_LITE_SCAN_DELAY_CELLS)} {incr index} {
      insert_buffer -buffer_cell $::env(ECO2_LITE_SCAN_DELAY_CELL) -load_pins [list $mux_pin] \
        -buffer_name eco_lite_scan_delay_$index -net_name eco_lite_scan_net_$index
    }
    set mux_net [[[$block findInst [file dirname $::env(ECO2_LITE_SCAN_PIN)]] findITerm [file tail $::env(ECO2_LITE_SCAN_PIN)]] getNet]
    $mux_net setSigType CLOCK
    foreach inst [$block getInsts] {
      if {[string match *eco_lite_scan_delay_* [$inst getName]]} {
        [[$inst findITerm A] getNet] setSigType CLOCK
      }
    }
    eco_report "shift with the lite tree delayed"
    eco_step {repair_timing -hold -hold_margin $::env(ECO2_SHIFT_HOLD_MARGIN_PS) -setup_margin $::env(ECO2_SETUP_MARGIN_PS) -skip_buffer_removal -max_buffer_percent 10 -verbose}
    eco_mend_hold $::env(ECO2_SHIFT_HOLD_MARGIN_PS)
  }
  setup {
    # SETUP AND SLEW AT THE SLOW CORNER
    # Hold cells that the first round put on paths that routing then made
    # critical are taken out first. The hold steps that follow repair those
    # paths again with a setup margin.
    if {$::env(ECO_REMOVE_HOLD_CELLS)} {
      set names [eco_hold_cells_on_setup_paths $::env(ECO2_SETUP_MARGIN_PS)]
      utl::report "ECO: [llength $names] hold cells on setup paths: $names"
      if {[llength $names]} {
        remove_buffers {*}$names
        foreach name $names {
          if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 965 "ECO: hold cell $name was not removed"
          }
        }
      }
    }
    eco_open_window
    if {[env_var_exists_and_non_empty ECO_SPLIT_WIRE_PS]} {
      eco_split_slow_wires $::env(ECO2_SETUP_MARGIN_PS) $::env(ECO_SPLIT_WIRE_PS)
    }
    eco_step {repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -verbose}
    eco_upsize_slew_drivers
    eco_split_slew_wires
    eco_step {repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN_PS) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -max_buffer_percent 10 -verbose}
    eco_step {repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN_PS) -setup_margin $::env(ECO2_SETUP_MARGIN_PS) -skip_buffer_removal -max_buffer_percent 10 -verbose}
  }
  hold {
    # HOLD AT THE FAST OR THE TYPICAL CORNER ALONE
    eco_step {repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN_PS) -setup_margin $::env(ECO2_SETUP_MARGIN_PS) -skip_buffer_removal -max_buffer_percent 10 -verbose}
    eco_mend_hold $::env(ECO2_HOLD_MARGIN_PS)
  }
  default {
    utl::error FLW 966 "ECO: unknown step $step"
  }
}
if {[llength $protected]} {
  unset_dont_touch $protected
}
eco_legalize
eco_report "$step after repair"

if {$step eq "setup"} {
  set critical [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO2_CRITICAL_PS) -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        dict set critical [get_full_name $net] 1
      }
    }
  }
  set listing [open $::env(ECO_CRITICAL) w]
  puts $listing [join [dict keys $critical] "\n"]
  close $listing
  utl::report "ECO: [dict size $critical] nets on paths within $::env(ECO2_CRITICAL_PS) ps of setup"
}
report_check_types -max_slew -max_capacitance -violators

# CHANGED NETS
# Their wires are removed, so that later sessions estimate them from
# placement, and their names are listed beside the database for routing.
# The window's end routes them again globally.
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
if {$::eco_window} {
  global_route -end_incremental
}
utl::report "ECO: [llength [eco_changed]] cells and [llength $nets] nets changed in $step"
write_db $::env(ECO_OUTPUT)
