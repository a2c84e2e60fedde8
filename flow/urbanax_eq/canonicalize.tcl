# PARTITION INSTANCES
# The frontend hands the hardened partition over with its parameters, which
# the back end's netlist reader refuses, so they are removed here.
set names {}
foreach line [split [tee -q -s result.string dump t:eq_partition] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    lappend names $name
  }
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:eq_partition
}
