# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the current from the pads down to the M7 straps, which also
# feed the partitions. The cut pitches keep the upper via arrays within the
# spacing rules of the deck, which pdngen's defaults break.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# Each partition has its supply pins on M6 and is joined from the M7 straps.
# The core grid stops 1.5 um short of a partition's long edges, so that the
# M5 stripes pass the last rail of the rows that end 2 um from it. With a
# halo of 2 um they ended on that rail, which got no via, and in run 9 the
# rail's far end dropped 45 mV.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells eq_partition \
  -halo {2 1.5 2 1.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "eq_partition"} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] \
  -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
