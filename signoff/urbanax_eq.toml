include = "signoff/urbanax_eq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/urbanax_eq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/urbanax_eq/base/6_final.odb"
gds = "build/flow/results/asap7/urbanax_eq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/urbanax_eq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urbanax_eq.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "eq_partition"
lef = "build/flow/results/asap7/eq_partition/base/eq_partition.lef"
gds = "build/flow/results/asap7/eq_partition/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/eq_partition/base/eq_partition_slow.lib", typical = "build/flow/results/asap7/eq_partition/base/eq_partition_typ.lib", fast = "build/flow/results/asap7/eq_partition/base/eq_partition_fast.lib" }
