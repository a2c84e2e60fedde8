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
to = ["u_clock_reset.u_core_reset_sync.*", "u_clock_reset.u_core_dfe_reset_sync.*", "u_soft_reset_sync.*"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through synchronizers in core_clk (the core domain and the soft_ port gating) and in dfe_clk"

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
  ["M9", 38.080, 43.230], ["M9", 38.080, 48.230], ["M9", 38.080, 53.230],
  ["M9", 38.080, 93.230], ["M9", 38.080, 98.230], ["M9", 38.080, 103.230],
  ["M9", 38.080, 143.230], ["M9", 38.080, 148.230], ["M9", 38.080, 153.230],
  ["M9", 38.080, 193.230], ["M9", 38.080, 198.230], ["M9", 38.080, 203.230],
  ["M9", 38.080, 243.230], ["M9", 38.080, 248.230], ["M9", 38.080, 253.230],
  ["M9", 88.080, 43.230], ["M9", 88.080, 48.230], ["M9", 88.080, 53.230],
  ["M9", 88.080, 93.230], ["M9", 88.080, 98.230], ["M9", 88.080, 103.230],
  ["M9", 88.080, 143.230], ["M9", 88.080, 148.230], ["M9", 88.080, 153.230],
  ["M9", 88.080, 193.230], ["M9", 88.080, 198.230], ["M9", 88.080, 203.230],
  ["M9", 88.080, 243.230], ["M9", 88.080, 248.230], ["M9", 88.080, 253.230],
  ["M9", 138.080, 43.230], ["M9", 138.080, 48.230], ["M9", 138.080, 53.230],
  ["M9", 138.080, 93.230], ["M9", 138.080, 98.230], ["M9", 138.080, 103.230],
  ["M9", 138.080, 143.230], ["M9", 138.080, 148.230], ["M9", 138.080, 153.230],
  ["M9", 138.080, 193.230], ["M9", 138.080, 198.230], ["M9", 138.080, 203.230],
  ["M9", 138.080, 243.230], ["M9", 138.080, 248.230], ["M9", 138.080, 253.230],
  ["M9", 188.080, 43.230], ["M9", 188.080, 48.230], ["M9", 188.080, 53.230],
  ["M9", 188.080, 93.230], ["M9", 188.080, 98.230], ["M9", 188.080, 103.230],
  ["M9", 188.080, 143.230], ["M9", 188.080, 148.230], ["M9", 188.080, 153.230],
  ["M9", 188.080, 193.230], ["M9", 188.080, 198.230], ["M9", 188.080, 203.230],
  ["M9", 188.080, 243.230], ["M9", 188.080, 248.230], ["M9", 188.080, 253.230],
  ["M9", 238.080, 43.230], ["M9", 238.080, 48.230], ["M9", 238.080, 53.230],
  ["M9", 238.080, 93.230], ["M9", 238.080, 98.230], ["M9", 238.080, 103.230],
  ["M9", 238.080, 143.230], ["M9", 238.080, 148.230], ["M9", 238.080, 153.230],
  ["M9", 238.080, 193.230], ["M9", 238.080, 198.230], ["M9", 238.080, 203.230],
  ["M9", 238.080, 243.230], ["M9", 238.080, 248.230], ["M9", 238.080, 253.230],
  ["M9", 288.080, 43.230], ["M9", 288.080, 48.230], ["M9", 288.080, 53.230],
  ["M9", 288.080, 93.230], ["M9", 288.080, 98.230], ["M9", 288.080, 103.230],
  ["M9", 288.080, 143.230], ["M9", 288.080, 148.230], ["M9", 288.080, 153.230],
  ["M9", 288.080, 193.230], ["M9", 288.080, 198.230], ["M9", 288.080, 203.230],
  ["M9", 288.080, 243.230], ["M9", 288.080, 248.230], ["M9", 288.080, 253.230],
  ["M9", 338.080, 43.230], ["M9", 338.080, 48.230], ["M9", 338.080, 53.230],
  ["M9", 338.080, 93.230], ["M9", 338.080, 98.230], ["M9", 338.080, 103.230],
  ["M9", 338.080, 143.230], ["M9", 338.080, 148.230], ["M9", 338.080, 153.230],
  ["M9", 338.080, 193.230], ["M9", 338.080, 198.230], ["M9", 338.080, 203.230],
  ["M9", 338.080, 243.230], ["M9", 338.080, 248.230], ["M9", 338.080, 253.230],
  ["M9", 388.080, 43.230], ["M9", 388.080, 48.230], ["M9", 388.080, 53.230],
  ["M9", 388.080, 93.230], ["M9", 388.080, 98.230], ["M9", 388.080, 103.230],
  ["M9", 388.080, 143.230], ["M9", 388.080, 148.230], ["M9", 388.080, 153.230],
  ["M9", 388.080, 193.230], ["M9", 388.080, 198.230], ["M9", 388.080, 203.230],
  ["M9", 388.080, 243.230], ["M9", 388.080, 248.230], ["M9", 388.080, 253.230],
  ["M9", 438.080, 43.230], ["M9", 438.080, 48.230], ["M9", 438.080, 53.230],
  ["M9", 438.080, 93.230], ["M9", 438.080, 98.230], ["M9", 438.080, 103.230],
  ["M9", 438.080, 143.230], ["M9", 438.080, 148.230], ["M9", 438.080, 153.230],
  ["M9", 438.080, 193.230], ["M9", 438.080, 198.230], ["M9", 438.080, 203.230],
  ["M9", 438.080, 243.230], ["M9", 438.080, 248.230], ["M9", 438.080, 253.230],
]
sources.VSS = [
  ["M9", 13.080, 43.230], ["M9", 13.080, 48.230], ["M9", 13.080, 53.230],
  ["M9", 13.080, 93.230], ["M9", 13.080, 98.230], ["M9", 13.080, 103.230],
  ["M9", 13.080, 143.230], ["M9", 13.080, 148.230], ["M9", 13.080, 153.230],
  ["M9", 13.080, 193.230], ["M9", 13.080, 198.230], ["M9", 13.080, 203.230],
  ["M9", 13.080, 243.230], ["M9", 13.080, 248.230], ["M9", 13.080, 253.230],
  ["M9", 63.080, 43.230], ["M9", 63.080, 48.230], ["M9", 63.080, 53.230],
  ["M9", 63.080, 93.230], ["M9", 63.080, 98.230], ["M9", 63.080, 103.230],
  ["M9", 63.080, 143.230], ["M9", 63.080, 148.230], ["M9", 63.080, 153.230],
  ["M9", 63.080, 193.230], ["M9", 63.080, 198.230], ["M9", 63.080, 203.230],
  ["M9", 63.080, 243.230], ["M9", 63.080, 248.230], ["M9", 63.080, 253.230],
  ["M9", 113.080, 43.230], ["M9", 113.080, 48.230], ["M9", 113.080, 53.230],
  ["M9", 113.080, 93.230], ["M9", 113.080, 98.230], ["M9", 113.080, 103.230],
  ["M9", 113.080, 143.230], ["M9", 113.080, 148.230], ["M9", 113.080, 153.230],
  ["M9", 113.080, 193.230], ["M9", 113.080, 198.230], ["M9", 113.080, 203.230],
  ["M9", 113.080, 243.230], ["M9", 113.080, 248.230], ["M9", 113.080, 253.230],
  ["M9", 163.080, 43.230], ["M9", 163.080, 48.230], ["M9", 163.080, 53.230],
  ["M9", 163.080, 93.230], ["M9", 163.080, 98.230], ["M9", 163.080, 103.230],
  ["M9", 163.080, 143.230], ["M9", 163.080, 148.230], ["M9", 163.080, 153.230],
  ["M9", 163.080, 193.230], ["M9", 163.080, 198.230], ["M9", 163.080, 203.230],
  ["M9", 163.080, 243.230], ["M9", 163.080, 248.230], ["M9", 163.080, 253.230],
  ["M9", 213.080, 43.230], ["M9", 213.080, 48.230], ["M9", 213.080, 53.230],
  ["M9", 213.080, 93.230], ["M9", 213.080, 98.230], ["M9", 213.080, 103.230],
  ["M9", 213.080, 143.230], ["M9", 213.080, 148.230], ["M9", 213.080, 153.230],
  ["M9", 213.080, 193.230], ["M9", 213.080, 198.230], ["M9", 213.080, 203.230],
  ["M9", 213.080, 243.230], ["M9", 213.080, 248.230], ["M9", 213.080, 253.230],
  ["M9", 263.080, 43.230], ["M9", 263.080, 48.230], ["M9", 263.080, 53.230],
  ["M9", 263.080, 93.230], ["M9", 263.080, 98.230], ["M9", 263.080, 103.230],
  ["M9", 263.080, 143.230], ["M9", 263.080, 148.230], ["M9", 263.080, 153.230],
  ["M9", 263.080, 193.230], ["M9", 263.080, 198.230], ["M9", 263.080, 203.230],
  ["M9", 263.080, 243.230], ["M9", 263.080, 248.230], ["M9", 263.080, 253.230],
  ["M9", 313.080, 43.230], ["M9", 313.080, 48.230], ["M9", 313.080, 53.230],
  ["M9", 313.080, 93.230], ["M9", 313.080, 98.230], ["M9", 313.080, 103.230],
  ["M9", 313.080, 143.230], ["M9", 313.080, 148.230], ["M9", 313.080, 153.230],
  ["M9", 313.080, 193.230], ["M9", 313.080, 198.230], ["M9", 313.080, 203.230],
  ["M9", 313.080, 243.230], ["M9", 313.080, 248.230], ["M9", 313.080, 253.230],
  ["M9", 363.080, 43.230], ["M9", 363.080, 48.230], ["M9", 363.080, 53.230],
  ["M9", 363.080, 93.230], ["M9", 363.080, 98.230], ["M9", 363.080, 103.230],
  ["M9", 363.080, 143.230], ["M9", 363.080, 148.230], ["M9", 363.080, 153.230],
  ["M9", 363.080, 193.230], ["M9", 363.080, 198.230], ["M9", 363.080, 203.230],
  ["M9", 363.080, 243.230], ["M9", 363.080, 248.230], ["M9", 363.080, 253.230],
  ["M9", 413.080, 43.230], ["M9", 413.080, 48.230], ["M9", 413.080, 53.230],
  ["M9", 413.080, 93.230], ["M9", 413.080, 98.230], ["M9", 413.080, 103.230],
  ["M9", 413.080, 143.230], ["M9", 413.080, 148.230], ["M9", 413.080, 153.230],
  ["M9", 413.080, 193.230], ["M9", 413.080, 198.230], ["M9", 413.080, 203.230],
  ["M9", 413.080, 243.230], ["M9", 413.080, 248.230], ["M9", 413.080, 253.230],
  ["M9", 463.080, 43.230], ["M9", 463.080, 48.230], ["M9", 463.080, 53.230],
  ["M9", 463.080, 93.230], ["M9", 463.080, 98.230], ["M9", 463.080, 103.230],
  ["M9", 463.080, 143.230], ["M9", 463.080, 148.230], ["M9", 463.080, 153.230],
  ["M9", 463.080, 193.230], ["M9", 463.080, 198.230], ["M9", 463.080, 203.230],
  ["M9", 463.080, 243.230], ["M9", 463.080, 248.230], ["M9", 463.080, 253.230],
]

# UNUSED AXI BITS
[[allow]]
what = "unread_input"
names = ["axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]"]
reason = "no register has writable bits 30:26; a carrier register takes its training sequence in bits 25:0 and its enable in bit 31"

[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "only full-word writes are defined, and a write with any strobe bit at 0 is taken as a full-word write"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[30]"]
reason = "no register has readable bits 30:26; the counters are 16 bits wide and a carrier register uses bits 25:0 and 31"
