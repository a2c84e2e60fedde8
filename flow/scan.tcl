# SCAN REPLACEMENT AND STITCHING
# The platform's scan flops have QN only and no reset, and the stock
# scan_replace does not map to them, so both steps work on the database.
# Synchronizer stages keep their plain flops and stay out of every chain.

proc scan_is_kept_out { inst } {
  set name [$inst getName]
  return [expr {[string match "*stage1_reg*" $name] || [string match "*stage2_reg*" $name]}]
}

proc scan_is_supply { iterm } {
  return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

proc scan_port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SWAP
proc scan_swap { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      continue
    }
    if {[scan_is_kept_out $inst]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
      utl::error FLW 902 "No scan flop for $master_name."
    }

    set name [$inst getName]
    set module [$inst getModule]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[scan_is_supply $iterm]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $scan_inst
    }
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  utl::report "Scan: $swapped flops replaced by scan flops, $kept synchronizer stages kept out"
}

# CLOCK ROOTS
# A flop's tree is named by the first driver above it that is neither a
# buffer, an inverter nor a clock gate: a port, a test mux or a divider.
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match "ICG*" $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "too deep"
}

# ORDER
# Each chain covers a strip of the core, down its west half and back up its
# east half, in bands that alternate direction, so that both ends sit at
# the north edge next to the scan pins.
proc scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_band_order { flops band_height descending } {
  set keyed {}
  foreach flop $flops {
    lassign [scan_location $flop] x y
    set band [expr {$y / $band_height}]
    if {$descending} {
      set band [expr {-$band}]
    }
    if {$band % 2 == 0} {
      lappend keyed [list $band $x $flop]
    } else {
      lappend keyed [list $band [expr {-$x}] $flop]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_strip_order { flops band_height } {
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [scan_location $flop] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $item 1]
  }
  foreach item [lrange $by_x $half end] {
    lappend east [lindex $item 1]
  }
  return [concat [scan_band_order $west $band_height 1] [scan_band_order $east $band_height 0]]
}

# STITCH
# chains_by_root is a list of {root_pattern chain_indices}; every scan flop
# must match exactly one root pattern.
proc scan_stitch { chains_by_root listing } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_height [expr {int(2.16 * $dbu)}]

  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    set matched ""
    foreach {pattern indices} $chains_by_root {
      if {[string match $pattern $root]} {
        set matched $pattern
        break
      }
    }
    if {$matched eq ""} {
      utl::error FLW 903 "Scan flop [$inst getName] is clocked from $root, which no chain takes."
    }
    dict lappend groups $matched $inst
  }

  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set file [open $listing w]
  puts $file "chain\tposition\tinstance\tclock_root"
  foreach {pattern indices} $chains_by_root {
    if {![dict exists $groups $pattern]} {
      utl::error FLW 904 "No scan flop is clocked from $pattern."
    }
    set flops [dict get $groups $pattern]
    set count [llength $indices]

    # Strips of equal count, west to east
    set by_x {}
    foreach flop $flops {
      lappend by_x [list [lindex [scan_location $flop] 0] $flop]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * $total / $count}]
      set last [expr {($strip + 1) * $total / $count - 1}]
      set members {}
      foreach item [lrange $by_x $first $last] {
        lappend members [lindex $item 1]
      }
      set chain [lindex $indices $strip]
      set ordered [scan_strip_order $members $band_height]

      # Links
      set previous [scan_port_net "scan_in\[$chain\]"]
      set position 0
      foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_${chain}_$position"]
          [$flop findITerm QN] connect $previous
        }
        puts $file "$chain\t$position\t[$flop getName]\t[scan_clock_root [$flop findITerm CLK]]"
        incr position
      }

      # Output port, freed from its tie cell
      set out_net [scan_port_net "scan_out\[$chain\]"]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
          $iterm disconnect
          set used 0
          foreach other [$tie getITerms] {
            if {![scan_is_supply $other] && [$other getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      set location [scan_location [lindex $ordered end]]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      utl::report "Scan: chain $chain from $pattern, [llength $ordered] flops"
    }
  }
  close $file
}
