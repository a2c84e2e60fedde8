# PINS ON THE NORTH EDGE
# Every pin faces the horizontal channel of the top level's 2 x 2 block, so
# all stand on the north edge. eq_clk sits in its middle, right above the
# regional gate that drives it in the channel.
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
place_pin -pin_name eq_clk -layer M5 \
  -location [list [expr {double($nearest) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -pin_size {0.024 0.144} -force_to_die_boundary

set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "eq_clk"} {
    continue
  }
  lappend north [$bterm getName]
}
set_io_pin_constraint -region top:* -pin_names $north
