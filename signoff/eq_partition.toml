include = "signoff/eq_partition.limits.toml"
design = "designs/eq_partition.json"

[files]
synth = "build/flow/results/asap7/eq_partition/base/1_2_yosys.v"
odb = "build/flow/results/asap7/eq_partition/base/6_final.odb"
gds = "build/flow/results/asap7/eq_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_partition.sdc"]

# PORT BUDGETS
# The top level keeps 55% of the period for its side of every partition port.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The bench runs the partition inside the top level, with its ring SRAMs.
[[macro]]
name = "fakeram7_256x256"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement"
