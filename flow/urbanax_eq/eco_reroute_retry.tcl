# PINS WITHOUT ACCESS
# With the unchanged nets' wires kept, the detailed router can stop on an
# unchanged pin that has no access point left (DRT-1231; run 20's second
# round at u_ring0/row_data[208]$_DFF_P_/SE, far from every changed cell).
# The wires of every net on that pin's cell are taken out as well, and the
# router runs again, at most three times. Run 20's second round met a new
# pin at each attempt, so after the third every signal wire is taken out and
# the whole design is routed from its guides, as the partition's ECO does.
# The top's rounds run the reroute through this file, so that
# eco_reroute.tcl, which the partition's ECO stage shares, stays as that
# stage ran it.
rename detailed_route eco_detailed_route_once

proc detailed_route {args} {
  set block [ord::get_db_block]
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {eco_detailed_route_once {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error $message
    }
    if {[incr attempts] > 3} {
      set cleared 0
      foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr cleared
        }
      }
      utl::warn FLW 980 "ECO: pins without access after $attempts attempts, every signal net ($cleared wires) routed again from its guides"
      eco_detailed_route_once {*}$args
      return
    }

    # Instance names are kept with their escapes, as the router prints them
    set cleared 0
    foreach {line pin} $pins {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 978 "ECO: no cell for pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr cleared
        }
      }
    }
    utl::warn FLW 979 "ECO: [expr {[llength $pins] / 2}] pins without access, $cleared wires taken out, routing again"
  }
}

source [file join [file dirname [info script]] eco_reroute.tcl]
