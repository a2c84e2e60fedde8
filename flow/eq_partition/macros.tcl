# SRAMS AT THE EAST END
# The 84 um burst SRAM and the 42 um decision SRAM do not fit in one column of
# the 93 um core, so they stand side by side against the south edge at the
# east end: the burst SRAM flush with the east edge, the decision SRAM west of
# it. Both are in R0, so that their pins on the west edge face the logic. The
# burst SRAM's lower pins face the decision SRAM's back across a gap of
# SRAM_GAP_UM, where they rise to M5, which passes over both macros. The y of
# both stays on the M4 track grid, which their pins sit on.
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
set y [expr {ceil(double([$core yMin]) / $dbu / $grid) * $grid}]
foreach entry [lsort -integer -decreasing -index 0 $srams] {
  lassign $entry height name inst
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$right - $width}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  utl::report [format "SRAM %s at (%.3f, %.3f) R0" $name $x $y]
  set right [expr {$x - $::env(SRAM_GAP_UM)}]
}
