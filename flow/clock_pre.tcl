# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that they talk to. Their clock pins are taken
# off before the tree is built and hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match "fakeram*" [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 910 "SRAM [$inst getName] has no clock."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::report "Clock: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"
