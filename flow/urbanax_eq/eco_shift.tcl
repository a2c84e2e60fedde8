# SHIFT HOLD ECO
# The routing stage repairs hold with the function constraints. In shift,
# every port is timed against the scan clock at a minimum delay of 0, where
# function gives the front-end ports 1,000 ps, and both trees carry the scan
# clock. OpenSTA reads one mode of this SDC in a session, so shift gets a
# session of its own. Its cells are legalized here, and eco_route.tcl
# marks the nets that it lists as changed for the global router.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/urbanax_eq/eco_util.tcl
set ::env(SIGNOFF_MODE) shift
eco_load $::env(ECO_INPUT) $::env(RESULTS_DIR)/5_4_eco_shift.spef
eco_report "shift before repair"

# Paths between registers of one tree are left to the function session,
# where the chains are timed with scan_en free. Here they would take hold
# buffers on data paths whose setup in function this session does not see.
# Paths between the dfe_clk tree and the rest are repaired here, since
# function does not check their hold. In shift the dfe_clk tree reaches its
# registers about 130 ps after the top tree.
proc eco_plain {name} {
  return [string map {\\ ""} $name]
}

# Registers below a clock mux, through buffers and clock gates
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

set trees [dict create]
set objects [dict create]
foreach register [all_registers -cells] {
  set name [eco_plain [get_full_name $register]]
  dict set trees $name core
  dict set objects $name $register
}
set block [ord::get_db_block]
foreach {tree mux} {dfe u_clock_reset/u_dfe_mux/mux_cell} {
  set start [[[$block findInst $mux] findITerm Y] getNet]
  set count 0
  foreach name [eco_tree_registers $start] {
    if {[dict exists $trees $name]} {
      dict set trees $name $tree
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 963 "ECO: no register found below $mux"
  }
}
set members [dict create core {} dfe {}]
dict for {name tree} $trees {
  dict lappend members $tree [dict get $objects $name]
}
dict for {tree cells} $members {
  utl::report "ECO: [llength $cells] registers on the $tree tree"
  set_false_path -hold -from $cells -to $cells
}
eco_report "shift ports and crossings"

eco_snapshot
eco_step {repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN_PS) -max_buffer_percent 10 -skip_buffer_removal -verbose}
eco_legalize
eco_report "shift after repair"

set nets [eco_changed_nets]
set listing [open $::env(RESULTS_DIR)/5_4_eco_shift.nets w]
foreach net $nets {
  puts $listing [$net getName]
}
close $listing
utl::report "ECO: [llength [eco_changed]] cells and [llength $nets] nets changed in shift"
write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
