# A wire of a path short of setup whose delay alone exceeds wire_ps gets a
# repeater halfway between its driver and its load. Buffers that
# repair_design puts on a new net are judged by its placement estimate, and
# run 12 routed two of them 174 and 247 ps apart on the soft-bit outputs.
proc eco_split_slow_wires {margin wire_ps buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Every wire is found before any is split, because after each insertion
  # the next query of an arrival times the whole design again.
  set done [dict create]
  set splits {}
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
        set inst [get_cells -quiet -of_objects $end]
        if {$inst eq ""} continue
        lappend boxes [[$block findInst [get_full_name $inst]] getBBox]
      }
      if {[llength $boxes] != 2} continue
      set x 0
      set y 0
      foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 4.0}]
      }
      lappend splits [list $name [get_full_name $pin] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$arrival - $start}]]
    }
  }

  set index [llength [get_cells -quiet ${prefix}_*]]
  foreach split $splits {
    lassign $split name pin x y wire
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    utl::report "Repeater on $name, [format %.1f $wire] ps of wire to $pin"
    incr index
  }
  return [llength $splits]
}
