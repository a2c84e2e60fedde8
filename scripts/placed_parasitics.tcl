read_db $::env(ODB)
foreach library $::env(LIBRARIES) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
