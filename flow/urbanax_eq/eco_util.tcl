# ECO SESSIONS ON THE ROUTED TOP
# Shared by eco_shift.tcl and eco_route.tcl. Each session loads the routed
# database, reads extracted parasitics and keeps a snapshot of the cells, so
# that only new, resized or moved cells are legalized and routed again.

# The constraints are read once the routes are extracted, because the port
# budgets refer to the register nearest the mean clock arrival, which is
# chosen as the SDC is read, and without wires that choice is wrong.
proc eco_load {database spef} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use $::env(ECO_HOLD_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

# Each cell's master, location and the nets on its pins
proc eco_cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

proc eco_snapshot {} {
  set ::eco_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_before [$inst getName] [eco_cell_state $inst]
  }
}

proc eco_changed {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne [eco_cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets on new, removed, resized, moved or reconnected cells, before
# and after the change
proc eco_changed_nets {} {
  set block [ord::get_db_block]
  set names [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set state [eco_cell_state $inst]
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $state} continue
    foreach net [lindex $state 2] { dict set names $net 1 }
    if {[dict exists $::eco_before $name]} {
      foreach net [lindex [dict get $::eco_before $name] 2] { dict set names $net 1 }
    }
  }
  dict for {name state} $::eco_before {
    if {![dict exists $present $name]} {
      foreach net [lindex $state 2] { dict set names $net 1 }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# Unchanged cells are locked, so that legalization moves only new and
# resized ones.
proc eco_legalize {} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name]
        && [lindex [dict get $::eco_before $name] 0] eq [[$inst getMaster] getName]} {
      lappend saved $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $saved {
    $inst setPlacementStatus $status
  }
  check_placement
}

proc eco_step {command} {
  if {[catch {uplevel #0 $command} message]} {
    utl::warn FLW 960 "ECO: $command stopped: $message"
  }
}

proc eco_report {title} {
  utl::report "ECO: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
