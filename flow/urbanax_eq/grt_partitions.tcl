# GLOBAL ROUTING OVER THE PARTITIONS
# The global router (FastRoute) takes the whole outline of a macro of class
# BLOCK out of every routing layer, whatever the macro's LEF obstructs. The
# partition's abstract obstructs M1 to M6 only, and M7 over the partitions
# is left to the top's nets between the horizontal channel and the strip
# under the band. In run 14 the router took those nets round a partition
# instead, on M2 and M3 through the vertical channel or along the die's
# edge (313 um for a wire that is 100 um straight), which gave the slew of
# 0.739 ns at SS and the setup misses at the soft-bit collector.
#
# Trial on run 14's global-route database (4 threads, every net routed
# again): with the partition's class set to CORE while the router ran, the
# LEF's obstructions on M1 to M6 were still kept, M7's resources went from
# 869,785 to 2,306,359, there was no overflow, and the worst net went
# straight across the partition on M7. With the obstructions taken out of
# the master and the class left at BLOCK, the net still went round, so
# the class alone decides it.
#
# Every call of global_route in the top's sessions therefore runs with the
# partition's class set to CORE, and the class is set back to BLOCK as soon
# as the call returns, so that placement, repair, the detailed router and
# the written database see the block as it is. Sourcing this file again
# does nothing.
proc urbanax_partition_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster eq_partition]
    if {$master ne "NULL"} {
      lappend masters $master
    }
  }
  return $masters
}

if {[info commands ::urbanax_fastroute_global_route] eq ""} {
  rename ::global_route ::urbanax_fastroute_global_route
  proc ::global_route {args} {
    set masters [urbanax_partition_masters]
    if {[llength $masters] == 0} {
      utl::error FLW 994 "Global routing: no eq_partition master in this session"
    }
    foreach master $masters {
      $master setType CORE
    }
    set status [catch {uplevel 1 [list ::urbanax_fastroute_global_route {*}$args]} result options]
    foreach master $masters {
      $master setType BLOCK
    }
    return -options $options $result
  }
  utl::info FLW 995 "Global routing sees the partitions' abstract only: M7 over them is free"
}
