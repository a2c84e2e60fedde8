# EVERY NET FROM ITS GUIDES
# The top's rounds route every signal net again in detail from its guides,
# as the partition's ECO does: the changed nets get new guides in the
# incremental window of eco_reroute.tcl, the others keep the routing
# stage's, and every signal wire is taken out ahead of the detailed router.
#
# With the unchanged wires kept, run 20's second round stopped on unchanged
# ring flops whose pins had no access point left (DRT-1231, at
# u_ring0/row_data[208]$_DFF_P_/SE and u_ring2/row_data[162]$_DFF_P_/D).
# Running the router again in the same session after such a stop inherited
# the stopped run's 2,253 markers, which stayed through 64 passes. A full
# pass from guides took 30 minutes in the routing stage and ended with no
# violation, where the kept-wire reroute's first pass left 5,421.
#
# The top's rounds run the reroute through this file, so that
# eco_reroute.tcl, which the partition's ECO stage shares, stays as that
# stage ran it.
rename detailed_route eco_detailed_route_once

set ::eco_wires_cleared 0
proc detailed_route {args} {
  if {!$::eco_wires_cleared} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    set ::eco_wires_cleared 1
    utl::report "ECO: every signal net ($cleared wires) routed again from its guides"
  }
  # Later calls (after antenna repair) keep the first call's wires
  eco_detailed_route_once {*}$args
}

source [file join [file dirname [info script]] eco_reroute.tcl]
