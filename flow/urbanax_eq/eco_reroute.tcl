# ROUTING AFTER THE ECO SESSIONS
# The nets that the eco_timing.tcl sessions changed are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# CHANGED NETS
# A net listed by one session can be gone after a later one, where a buffer
# that it drove was taken out again.
set nets [dict create]
set missing 0
foreach listing $::env(ECO_NET_LISTS) {
  set file [open $listing]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    dict set nets $name $net
  }
  close $file
}
utl::report "ECO: [dict size $nets] nets to route, $missing listed nets no longer present"

proc eco_nets_without_guides {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend found $net
    }
  }
  return $found
}

# A round whose sessions changed nothing keeps its input's routes, and
# the detailed router, which passes over the whole die, is not run.
if {[dict size $nets]} {
  source $::env(FASTROUTE_TCL)
  source_env_var_if_exists ECO_GRT_TCL
  if {$::env(ECO_KEEP_WIRES)} {
    # Reconnecting their pins marks the changed nets for the incremental
    # global router. It takes only nets that it knows, and a net made by an
    # earlier session has no guides, so such a net is made again in the
    # incremental window (run 12: 308 nets kept no guides otherwise).
    global_route -start_incremental
    dict for {name net} $nets {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set remade 0
    foreach net [eco_nets_without_guides $block] {
      set name [$net getName]
      set type [$net getSigType]
      set iterms [$net getITerms]
      foreach iterm $iterms {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
      foreach iterm $iterms {
        $iterm connect $net
      }
      incr remade
    }
    utl::report "ECO: $remade nets made again for the global router"
    global_route -end_incremental
  } else {
    # The extraction in the ECO sessions put every wire in its own order, and
    # the detailed router then routes every net over them (run 12: 584,374
    # violations at 30% of the first pass), so every signal net is routed
    # again, globally and in detail.
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route
  }
  set missing [llength [eco_nets_without_guides $block]]
  if {$missing} {
    utl::error FLW 977 "ECO: $missing nets have no guides"
  }

  set arguments [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$arguments
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$arguments
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
} else {
  utl::report "ECO: no net changed, the routes stay as they are"
}
global_connect
write_db $::env(ECO_OUTPUT)
if {![design_is_routed]} {
  utl::error FLW 972 "ECO: the design has unrouted nets"
}
