# CLOCK PIN
# core_clk sits in the middle of the south edge, in the mouth of the vertical
# channel, at the root of the trunk.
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
# The south edge under the partitions is out of the top's reach, so only the
# test clock and test_mode join core_clk in the channel's mouth. Front-end
# ports face the ingest unit at the band's west end, soft-bit and register
# ports the collector and AXI registers at its east end. The other reset and
# test ports go to the band's ends, each partition's scan ports to its side,
# and core_rst_n to the east end with the soft_ ports' own synchronizer.
set mouth [expr {double($::env(PARTITION_CHANNEL_UM)) / 2 - 1.0}]
set centre [expr {double($nearest) / $dbu}]
set band_bottom [expr {double([$die yMax]) / $dbu - 92.0}]
set band_top [expr {double([$die yMax]) / $dbu - 2.0}]

set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} {
    continue
  }
  if {$name in {scan_clk test_mode}} {
    lappend south $name
  } elseif {[regexp {^(soft_|axi_|lite_)} $name]} {
    lappend east $name
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
    # Chains 0 to 5 are the top's, then four a partition; partitions 1 and 3
    # stand on the east side.
    set partition [expr {$bit < 6 ? -1 : ($bit - 6) / 4}]
    if {$partition in {1 3}} {
      lappend east $name
    } else {
      lappend west $name
    }
  } elseif {$name in {lite_rst_n core_rst_n}} {
    lappend east $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre - $mouth}] [expr {$centre + $mouth}]] \
  -pin_names $south
set_io_pin_constraint -region [format "left:%.3f-%.3f" $band_bottom $band_top] -pin_names $west
set_io_pin_constraint -region [format "right:%.3f-%.3f" $band_bottom $band_top] -pin_names $east
