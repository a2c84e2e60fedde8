# SRAM COLUMN
# The burst and decision SRAMs stand in a column from the north-east corner of
# the core, burst SRAM first, since the burst enters at the north edge. They
# are in R0, so that their pins on the west edge face the logic. Their y stays
# on the M4 track grid, which their pins sit on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid 0.048

set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams [list [[$inst getMaster] getHeight] [$inst getName] $inst]
  }
}
if {[llength $srams] != 2} {
  utl::error FLW 900 "Expected the burst and decision SRAMs, found [llength $srams] fakeram instances."
}

set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
foreach entry [lsort -integer -decreasing -index 0 $srams] {
  lassign $entry height name inst
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set y [expr {floor(($top - double($height) / $dbu) / $grid) * $grid}]
  place_macro -macro_name $name -location [list [expr {$right - $width}] $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set top [expr {$y - $::env(MACRO_ROWS_HALO_Y)}]
}
