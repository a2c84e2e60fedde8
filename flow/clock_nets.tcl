# CLOCK NET WALKS
proc clock_source_net { net } {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "NULL"
    }
  }
  return "NULL"
}

proc clock_leaf_nets { source } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
            && [regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
        set has_flop 1
        break
      }
    }
    if {$has_flop && [clock_source_net $net] eq $source} {
      lappend leaves $net
    }
  }
  return $leaves
}
