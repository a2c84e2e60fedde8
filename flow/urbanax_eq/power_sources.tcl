# PAD FEED POINTS
# The SoC feeds the block through 16 um pads, VDD and VSS in alternate
# columns 25 um apart and in rows 50 um apart, centred on the die. Each pad
# feeds the M9 straps of its net that run under it, at three points along
# each strap. The table printed here, one line a pad, is [power] of
# signoff/urbanax_eq.toml.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad 16.0
set column_pitch 25.0
set row_pitch 50.0
set left [expr {double([$die xMin]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
set middle_x [expr {($left + $right) / 2}]
set middle_y [expr {($bottom + $top) / 2}]

proc straps {block net} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend found [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
  return $found
}

set pads [dict create VDD {} VSS {}]
set columns [expr {int(($middle_x - $left - $pad / 2) / $column_pitch)}]
set rows [expr {int(($middle_y - $bottom - $pad / 2) / $row_pitch)}]
for {set column -$columns} {$column <= $columns} {incr column} {
  set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  set x [expr {$middle_x + $column * $column_pitch}]
  for {set row -$rows} {$row <= $rows} {incr row} {
    set y [expr {$middle_y + $row * $row_pitch}]
    set points {}
    foreach strap [straps $block $net] {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) > $pad / 2} {
        continue
      }
      foreach offset {-5 0 5} {
        if {$y + $offset > $low && $y + $offset < $high} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
        }
      }
    }
    if {[llength $points]} {
      dict lappend pads $net [join $points ", "]
    }
  }
}

puts "\[power\]"
dict for {net list} $pads {
  puts "sources.$net = \["
  foreach line $list {
    puts "  $line,"
  }
  puts "\]"
}
