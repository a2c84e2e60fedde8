# CLOCK PIN
# core_clk sits in the middle of the south edge, at the root of the trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set track [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set nearest [lindex $track 0]
foreach x $track {
  if {abs($x - $middle) < abs($nearest - $middle)} {
    set nearest $x
  }
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {double($nearest) / $dbu}] 0] \
  -pin_size {0.024 0.144} -force_to_die_boundary

# SIGNAL PINS BY EDGE
# Front-end ports face the ingest unit at the west end, soft-bit and register
# ports the collector and AXI registers at the east end, and clock, reset and
# test ports the trunk strip.
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} {
    continue
  }
  if {[string match dfe_* $name]} {
    lappend west $name
  } elseif {[regexp {^(soft_|axi_|lite_)} $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region bottom:* -pin_names $south
