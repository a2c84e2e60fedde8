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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after placement"

# CROSSINGS
# Synthesis merges the top bit of the write pointer's Gray code with the same
# bit of its binary count, so that register stands for it.
[[crossing]]
scheme = "synchroniser"
from = ["u_dfe_ingest.u_fifo.read_gray", "u_dfe_ingest.u_fifo.write_gray", "u_dfe_ingest.u_fifo.write_binary[3]"]
reason = "Gray-coded pointers of the sample FIFO, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_dfe_ingest.u_fifo.storage"]
reason = "sample FIFO words, read in core_clk only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.*", "u_clock_reset.u_core_dfe_reset_sync.*"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a synchronizer in core_clk and in dfe_clk"

[[crossing]]
scheme = "reset"
from = ["dfe_rst_n"]
to = ["u_clock_reset.u_dfe_reset_sync.*"]
modes = ["func"]
reason = "front-end reset, asserted asynchronously and released through a synchronizer in dfe_clk"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
to = ["u_clock_reset.u_lite_reset_sync.*", "u_clock_reset.u_lite_core_reset_sync.*"]
modes = ["func"]
reason = "register-file reset, asserted asynchronously and released through a synchronizer in lite_clk and in core_clk"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_dfe_reset_sync.stage2_reg", "u_clock_reset.u_dfe_reset_sync.stage2_reg"]
modes = ["func"]
reason = "the FIFO write side's clear, taken into core_clk through the read-side reset synchronizer"

# PAD FEED POINTS
# Printed by 'make power-sources' from the floorplan, one line a pad.
[power]
sources.VDD = [
  ["M9", 18.080, 11.590], ["M9", 18.080, 16.590], ["M9", 18.080, 21.590],
  ["M9", 18.080, 61.590], ["M9", 18.080, 66.590], ["M9", 18.080, 71.590],
  ["M9", 18.080, 111.590], ["M9", 18.080, 116.590], ["M9", 18.080, 121.590],
  ["M9", 18.080, 161.590], ["M9", 18.080, 166.590], ["M9", 18.080, 171.590],
  ["M9", 18.080, 211.590], ["M9", 18.080, 216.590], ["M9", 18.080, 221.590],
  ["M9", 18.080, 261.590], ["M9", 18.080, 266.590], ["M9", 18.080, 271.590],
  ["M9", 18.080, 311.590], ["M9", 18.080, 316.590], ["M9", 18.080, 321.590],
  ["M9", 68.080, 11.590], ["M9", 68.080, 16.590], ["M9", 68.080, 21.590],
  ["M9", 68.080, 61.590], ["M9", 68.080, 66.590], ["M9", 68.080, 71.590],
  ["M9", 68.080, 111.590], ["M9", 68.080, 116.590], ["M9", 68.080, 121.590],
  ["M9", 68.080, 161.590], ["M9", 68.080, 166.590], ["M9", 68.080, 171.590],
  ["M9", 68.080, 211.590], ["M9", 68.080, 216.590], ["M9", 68.080, 221.590],
  ["M9", 68.080, 261.590], ["M9", 68.080, 266.590], ["M9", 68.080, 271.590],
  ["M9", 68.080, 311.590], ["M9", 68.080, 316.590], ["M9", 68.080, 321.590],
  ["M9", 118.080, 11.590], ["M9", 118.080, 16.590], ["M9", 118.080, 21.590],
  ["M9", 118.080, 61.590], ["M9", 118.080, 66.590], ["M9", 118.080, 71.590],
  ["M9", 118.080, 111.590], ["M9", 118.080, 116.590], ["M9", 118.080, 121.590],
  ["M9", 118.080, 161.590], ["M9", 118.080, 166.590], ["M9", 118.080, 171.590],
  ["M9", 118.080, 211.590], ["M9", 118.080, 216.590], ["M9", 118.080, 221.590],
  ["M9", 118.080, 261.590], ["M9", 118.080, 266.590], ["M9", 118.080, 271.590],
  ["M9", 118.080, 311.590], ["M9", 118.080, 316.590], ["M9", 118.080, 321.590],
  ["M9", 168.080, 11.590], ["M9", 168.080, 16.590], ["M9", 168.080, 21.590],
  ["M9", 168.080, 61.590], ["M9", 168.080, 66.590], ["M9", 168.080, 71.590],
  ["M9", 168.080, 111.590], ["M9", 168.080, 116.590], ["M9", 168.080, 121.590],
  ["M9", 168.080, 161.590], ["M9", 168.080, 166.590], ["M9", 168.080, 171.590],
  ["M9", 168.080, 211.590], ["M9", 168.080, 216.590], ["M9", 168.080, 221.590],
  ["M9", 168.080, 261.590], ["M9", 168.080, 266.590], ["M9", 168.080, 271.590],
  ["M9", 168.080, 311.590], ["M9", 168.080, 316.590], ["M9", 168.080, 321.590],
  ["M9", 218.080, 11.590], ["M9", 218.080, 16.590], ["M9", 218.080, 21.590],
  ["M9", 218.080, 61.590], ["M9", 218.080, 66.590], ["M9", 218.080, 71.590],
  ["M9", 218.080, 111.590], ["M9", 218.080, 116.590], ["M9", 218.080, 121.590],
  ["M9", 218.080, 161.590], ["M9", 218.080, 166.590], ["M9", 218.080, 171.590],
  ["M9", 218.080, 211.590], ["M9", 218.080, 216.590], ["M9", 218.080, 221.590],
  ["M9", 218.080, 261.590], ["M9", 218.080, 266.590], ["M9", 218.080, 271.590],
  ["M9", 218.080, 311.590], ["M9", 218.080, 316.590], ["M9", 218.080, 321.590],
  ["M9", 268.080, 11.590], ["M9", 268.080, 16.590], ["M9", 268.080, 21.590],
  ["M9", 268.080, 61.590], ["M9", 268.080, 66.590], ["M9", 268.080, 71.590],
  ["M9", 268.080, 111.590], ["M9", 268.080, 116.590], ["M9", 268.080, 121.590],
  ["M9", 268.080, 161.590], ["M9", 268.080, 166.590], ["M9", 268.080, 171.590],
  ["M9", 268.080, 211.590], ["M9", 268.080, 216.590], ["M9", 268.080, 221.590],
  ["M9", 268.080, 261.590], ["M9", 268.080, 266.590], ["M9", 268.080, 271.590],
  ["M9", 268.080, 311.590], ["M9", 268.080, 316.590], ["M9", 268.080, 321.590],
  ["M9", 318.080, 11.590], ["M9", 318.080, 16.590], ["M9", 318.080, 21.590],
  ["M9", 318.080, 61.590], ["M9", 318.080, 66.590], ["M9", 318.080, 71.590],
  ["M9", 318.080, 111.590], ["M9", 318.080, 116.590], ["M9", 318.080, 121.590],
  ["M9", 318.080, 161.590], ["M9", 318.080, 166.590], ["M9", 318.080, 171.590],
  ["M9", 318.080, 211.590], ["M9", 318.080, 216.590], ["M9", 318.080, 221.590],
  ["M9", 318.080, 261.590], ["M9", 318.080, 266.590], ["M9", 318.080, 271.590],
  ["M9", 318.080, 311.590], ["M9", 318.080, 316.590], ["M9", 318.080, 321.590],
  ["M9", 368.080, 11.590], ["M9", 368.080, 16.590], ["M9", 368.080, 21.590],
  ["M9", 368.080, 61.590], ["M9", 368.080, 66.590], ["M9", 368.080, 71.590],
  ["M9", 368.080, 111.590], ["M9", 368.080, 116.590], ["M9", 368.080, 121.590],
  ["M9", 368.080, 161.590], ["M9", 368.080, 166.590], ["M9", 368.080, 171.590],
  ["M9", 368.080, 211.590], ["M9", 368.080, 216.590], ["M9", 368.080, 221.590],
  ["M9", 368.080, 261.590], ["M9", 368.080, 266.590], ["M9", 368.080, 271.590],
  ["M9", 368.080, 311.590], ["M9", 368.080, 316.590], ["M9", 368.080, 321.590],
  ["M9", 418.080, 11.590], ["M9", 418.080, 16.590], ["M9", 418.080, 21.590],
  ["M9", 418.080, 61.590], ["M9", 418.080, 66.590], ["M9", 418.080, 71.590],
  ["M9", 418.080, 111.590], ["M9", 418.080, 116.590], ["M9", 418.080, 121.590],
  ["M9", 418.080, 161.590], ["M9", 418.080, 166.590], ["M9", 418.080, 171.590],
  ["M9", 418.080, 211.590], ["M9", 418.080, 216.590], ["M9", 418.080, 221.590],
  ["M9", 418.080, 261.590], ["M9", 418.080, 266.590], ["M9", 418.080, 271.590],
  ["M9", 418.080, 311.590], ["M9", 418.080, 316.590], ["M9", 418.080, 321.590],
  ["M9", 468.080, 11.590], ["M9", 468.080, 16.590], ["M9", 468.080, 21.590],
  ["M9", 468.080, 61.590], ["M9", 468.080, 66.590], ["M9", 468.080, 71.590],
  ["M9", 468.080, 111.590], ["M9", 468.080, 116.590], ["M9", 468.080, 121.590],
  ["M9", 468.080, 161.590], ["M9", 468.080, 166.590], ["M9", 468.080, 171.590],
  ["M9", 468.080, 211.590], ["M9", 468.080, 216.590], ["M9", 468.080, 221.590],
  ["M9", 468.080, 261.590], ["M9", 468.080, 266.590], ["M9", 468.080, 271.590],
  ["M9", 468.080, 311.590], ["M9", 468.080, 316.590], ["M9", 468.080, 321.590],
  ["M9", 518.080, 11.590], ["M9", 518.080, 16.590], ["M9", 518.080, 21.590],
  ["M9", 518.080, 61.590], ["M9", 518.080, 66.590], ["M9", 518.080, 71.590],
  ["M9", 518.080, 111.590], ["M9", 518.080, 116.590], ["M9", 518.080, 121.590],
  ["M9", 518.080, 161.590], ["M9", 518.080, 166.590], ["M9", 518.080, 171.590],
  ["M9", 518.080, 211.590], ["M9", 518.080, 216.590], ["M9", 518.080, 221.590],
  ["M9", 518.080, 261.590], ["M9", 518.080, 266.590], ["M9", 518.080, 271.590],
  ["M9", 518.080, 311.590], ["M9", 518.080, 316.590], ["M9", 518.080, 321.590],
]
sources.VSS = [
  ["M9", 43.080, 11.590], ["M9", 43.080, 16.590], ["M9", 43.080, 21.590],
  ["M9", 43.080, 61.590], ["M9", 43.080, 66.590], ["M9", 43.080, 71.590],
  ["M9", 43.080, 111.590], ["M9", 43.080, 116.590], ["M9", 43.080, 121.590],
  ["M9", 43.080, 161.590], ["M9", 43.080, 166.590], ["M9", 43.080, 171.590],
  ["M9", 43.080, 211.590], ["M9", 43.080, 216.590], ["M9", 43.080, 221.590],
  ["M9", 43.080, 261.590], ["M9", 43.080, 266.590], ["M9", 43.080, 271.590],
  ["M9", 43.080, 311.590], ["M9", 43.080, 316.590], ["M9", 43.080, 321.590],
  ["M9", 93.080, 11.590], ["M9", 93.080, 16.590], ["M9", 93.080, 21.590],
  ["M9", 93.080, 61.590], ["M9", 93.080, 66.590], ["M9", 93.080, 71.590],
  ["M9", 93.080, 111.590], ["M9", 93.080, 116.590], ["M9", 93.080, 121.590],
  ["M9", 93.080, 161.590], ["M9", 93.080, 166.590], ["M9", 93.080, 171.590],
  ["M9", 93.080, 211.590], ["M9", 93.080, 216.590], ["M9", 93.080, 221.590],
  ["M9", 93.080, 261.590], ["M9", 93.080, 266.590], ["M9", 93.080, 271.590],
  ["M9", 93.080, 311.590], ["M9", 93.080, 316.590], ["M9", 93.080, 321.590],
  ["M9", 143.080, 11.590], ["M9", 143.080, 16.590], ["M9", 143.080, 21.590],
  ["M9", 143.080, 61.590], ["M9", 143.080, 66.590], ["M9", 143.080, 71.590],
  ["M9", 143.080, 111.590], ["M9", 143.080, 116.590], ["M9", 143.080, 121.590],
  ["M9", 143.080, 161.590], ["M9", 143.080, 166.590], ["M9", 143.080, 171.590],
  ["M9", 143.080, 211.590], ["M9", 143.080, 216.590], ["M9", 143.080, 221.590],
  ["M9", 143.080, 261.590], ["M9", 143.080, 266.590], ["M9", 143.080, 271.590],
  ["M9", 143.080, 311.590], ["M9", 143.080, 316.590], ["M9", 143.080, 321.590],
  ["M9", 193.080, 11.590], ["M9", 193.080, 16.590], ["M9", 193.080, 21.590],
  ["M9", 193.080, 61.590], ["M9", 193.080, 66.590], ["M9", 193.080, 71.590],
  ["M9", 193.080, 111.590], ["M9", 193.080, 116.590], ["M9", 193.080, 121.590],
  ["M9", 193.080, 161.590], ["M9", 193.080, 166.590], ["M9", 193.080, 171.590],
  ["M9", 193.080, 211.590], ["M9", 193.080, 216.590], ["M9", 193.080, 221.590],
  ["M9", 193.080, 261.590], ["M9", 193.080, 266.590], ["M9", 193.080, 271.590],
  ["M9", 193.080, 311.590], ["M9", 193.080, 316.590], ["M9", 193.080, 321.590],
  ["M9", 243.080, 11.590], ["M9", 243.080, 16.590], ["M9", 243.080, 21.590],
  ["M9", 243.080, 61.590], ["M9", 243.080, 66.590], ["M9", 243.080, 71.590],
  ["M9", 243.080, 111.590], ["M9", 243.080, 116.590], ["M9", 243.080, 121.590],
  ["M9", 243.080, 161.590], ["M9", 243.080, 166.590], ["M9", 243.080, 171.590],
  ["M9", 243.080, 211.590], ["M9", 243.080, 216.590], ["M9", 243.080, 221.590],
  ["M9", 243.080, 261.590], ["M9", 243.080, 266.590], ["M9", 243.080, 271.590],
  ["M9", 243.080, 311.590], ["M9", 243.080, 316.590], ["M9", 243.080, 321.590],
  ["M9", 293.080, 11.590], ["M9", 293.080, 16.590], ["M9", 293.080, 21.590],
  ["M9", 293.080, 61.590], ["M9", 293.080, 66.590], ["M9", 293.080, 71.590],
  ["M9", 293.080, 111.590], ["M9", 293.080, 116.590], ["M9", 293.080, 121.590],
  ["M9", 293.080, 161.590], ["M9", 293.080, 166.590], ["M9", 293.080, 171.590],
  ["M9", 293.080, 211.590], ["M9", 293.080, 216.590], ["M9", 293.080, 221.590],
  ["M9", 293.080, 261.590], ["M9", 293.080, 266.590], ["M9", 293.080, 271.590],
  ["M9", 293.080, 311.590], ["M9", 293.080, 316.590], ["M9", 293.080, 321.590],
  ["M9", 343.080, 11.590], ["M9", 343.080, 16.590], ["M9", 343.080, 21.590],
  ["M9", 343.080, 61.590], ["M9", 343.080, 66.590], ["M9", 343.080, 71.590],
  ["M9", 343.080, 111.590], ["M9", 343.080, 116.590], ["M9", 343.080, 121.590],
  ["M9", 343.080, 161.590], ["M9", 343.080, 166.590], ["M9", 343.080, 171.590],
  ["M9", 343.080, 211.590], ["M9", 343.080, 216.590], ["M9", 343.080, 221.590],
  ["M9", 343.080, 261.590], ["M9", 343.080, 266.590], ["M9", 343.080, 271.590],
  ["M9", 343.080, 311.590], ["M9", 343.080, 316.590], ["M9", 343.080, 321.590],
  ["M9", 393.080, 11.590], ["M9", 393.080, 16.590], ["M9", 393.080, 21.590],
  ["M9", 393.080, 61.590], ["M9", 393.080, 66.590], ["M9", 393.080, 71.590],
  ["M9", 393.080, 111.590], ["M9", 393.080, 116.590], ["M9", 393.080, 121.590],
  ["M9", 393.080, 161.590], ["M9", 393.080, 166.590], ["M9", 393.080, 171.590],
  ["M9", 393.080, 211.590], ["M9", 393.080, 216.590], ["M9", 393.080, 221.590],
  ["M9", 393.080, 261.590], ["M9", 393.080, 266.590], ["M9", 393.080, 271.590],
  ["M9", 393.080, 311.590], ["M9", 393.080, 316.590], ["M9", 393.080, 321.590],
  ["M9", 443.080, 11.590], ["M9", 443.080, 16.590], ["M9", 443.080, 21.590],
  ["M9", 443.080, 61.590], ["M9", 443.080, 66.590], ["M9", 443.080, 71.590],
  ["M9", 443.080, 111.590], ["M9", 443.080, 116.590], ["M9", 443.080, 121.590],
  ["M9", 443.080, 161.590], ["M9", 443.080, 166.590], ["M9", 443.080, 171.590],
  ["M9", 443.080, 211.590], ["M9", 443.080, 216.590], ["M9", 443.080, 221.590],
  ["M9", 443.080, 261.590], ["M9", 443.080, 266.590], ["M9", 443.080, 271.590],
  ["M9", 443.080, 311.590], ["M9", 443.080, 316.590], ["M9", 443.080, 321.590],
  ["M9", 493.080, 11.590], ["M9", 493.080, 16.590], ["M9", 493.080, 21.590],
  ["M9", 493.080, 61.590], ["M9", 493.080, 66.590], ["M9", 493.080, 71.590],
  ["M9", 493.080, 111.590], ["M9", 493.080, 116.590], ["M9", 493.080, 121.590],
  ["M9", 493.080, 161.590], ["M9", 493.080, 166.590], ["M9", 493.080, 171.590],
  ["M9", 493.080, 211.590], ["M9", 493.080, 216.590], ["M9", 493.080, 221.590],
  ["M9", 493.080, 261.590], ["M9", 493.080, 266.590], ["M9", 493.080, 271.590],
  ["M9", 493.080, 311.590], ["M9", 493.080, 316.590], ["M9", 493.080, 321.590],
]
