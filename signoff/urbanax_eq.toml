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
# Synthesis merges the top bit of each pointer's Gray code with the same bit
# of its binary count (a Gray code's top bit is the binary top bit), so that
# register stands for it: write_binary[3] for the write pointer and, since
# the read side holds its pointer after a core reset, read_binary[3] for the
# read pointer.
[[crossing]]
scheme = "synchroniser"
from = ["u_dfe_ingest.u_fifo.read_gray", "u_dfe_ingest.u_fifo.write_gray", "u_dfe_ingest.u_fifo.write_binary[3]",
        "u_dfe_ingest.u_fifo.read_binary[3]"]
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
  ["M9", 38.080, 44.175], ["M9", 38.080, 49.175], ["M9", 38.080, 54.175],
  ["M9", 38.080, 94.175], ["M9", 38.080, 99.175], ["M9", 38.080, 104.175],
  ["M9", 38.080, 144.175], ["M9", 38.080, 149.175], ["M9", 38.080, 154.175],
  ["M9", 38.080, 194.175], ["M9", 38.080, 199.175], ["M9", 38.080, 204.175],
  ["M9", 38.080, 244.175], ["M9", 38.080, 249.175], ["M9", 38.080, 254.175],
  ["M9", 88.080, 44.175], ["M9", 88.080, 49.175], ["M9", 88.080, 54.175],
  ["M9", 88.080, 94.175], ["M9", 88.080, 99.175], ["M9", 88.080, 104.175],
  ["M9", 88.080, 144.175], ["M9", 88.080, 149.175], ["M9", 88.080, 154.175],
  ["M9", 88.080, 194.175], ["M9", 88.080, 199.175], ["M9", 88.080, 204.175],
  ["M9", 88.080, 244.175], ["M9", 88.080, 249.175], ["M9", 88.080, 254.175],
  ["M9", 138.080, 44.175], ["M9", 138.080, 49.175], ["M9", 138.080, 54.175],
  ["M9", 138.080, 94.175], ["M9", 138.080, 99.175], ["M9", 138.080, 104.175],
  ["M9", 138.080, 144.175], ["M9", 138.080, 149.175], ["M9", 138.080, 154.175],
  ["M9", 138.080, 194.175], ["M9", 138.080, 199.175], ["M9", 138.080, 204.175],
  ["M9", 138.080, 244.175], ["M9", 138.080, 249.175], ["M9", 138.080, 254.175],
  ["M9", 188.080, 44.175], ["M9", 188.080, 49.175], ["M9", 188.080, 54.175],
  ["M9", 188.080, 94.175], ["M9", 188.080, 99.175], ["M9", 188.080, 104.175],
  ["M9", 188.080, 144.175], ["M9", 188.080, 149.175], ["M9", 188.080, 154.175],
  ["M9", 188.080, 194.175], ["M9", 188.080, 199.175], ["M9", 188.080, 204.175],
  ["M9", 188.080, 244.175], ["M9", 188.080, 249.175], ["M9", 188.080, 254.175],
  ["M9", 238.080, 44.175], ["M9", 238.080, 49.175], ["M9", 238.080, 54.175],
  ["M9", 238.080, 94.175], ["M9", 238.080, 99.175], ["M9", 238.080, 104.175],
  ["M9", 238.080, 144.175], ["M9", 238.080, 149.175], ["M9", 238.080, 154.175],
  ["M9", 238.080, 194.175], ["M9", 238.080, 199.175], ["M9", 238.080, 204.175],
  ["M9", 238.080, 244.175], ["M9", 238.080, 249.175], ["M9", 238.080, 254.175],
  ["M9", 288.080, 44.175], ["M9", 288.080, 49.175], ["M9", 288.080, 54.175],
  ["M9", 288.080, 94.175], ["M9", 288.080, 99.175], ["M9", 288.080, 104.175],
  ["M9", 288.080, 144.175], ["M9", 288.080, 149.175], ["M9", 288.080, 154.175],
  ["M9", 288.080, 194.175], ["M9", 288.080, 199.175], ["M9", 288.080, 204.175],
  ["M9", 288.080, 244.175], ["M9", 288.080, 249.175], ["M9", 288.080, 254.175],
  ["M9", 338.080, 44.175], ["M9", 338.080, 49.175], ["M9", 338.080, 54.175],
  ["M9", 338.080, 94.175], ["M9", 338.080, 99.175], ["M9", 338.080, 104.175],
  ["M9", 338.080, 144.175], ["M9", 338.080, 149.175], ["M9", 338.080, 154.175],
  ["M9", 338.080, 194.175], ["M9", 338.080, 199.175], ["M9", 338.080, 204.175],
  ["M9", 338.080, 244.175], ["M9", 338.080, 249.175], ["M9", 338.080, 254.175],
  ["M9", 388.080, 44.175], ["M9", 388.080, 49.175], ["M9", 388.080, 54.175],
  ["M9", 388.080, 94.175], ["M9", 388.080, 99.175], ["M9", 388.080, 104.175],
  ["M9", 388.080, 144.175], ["M9", 388.080, 149.175], ["M9", 388.080, 154.175],
  ["M9", 388.080, 194.175], ["M9", 388.080, 199.175], ["M9", 388.080, 204.175],
  ["M9", 388.080, 244.175], ["M9", 388.080, 249.175], ["M9", 388.080, 254.175],
  ["M9", 438.080, 44.175], ["M9", 438.080, 49.175], ["M9", 438.080, 54.175],
  ["M9", 438.080, 94.175], ["M9", 438.080, 99.175], ["M9", 438.080, 104.175],
  ["M9", 438.080, 144.175], ["M9", 438.080, 149.175], ["M9", 438.080, 154.175],
  ["M9", 438.080, 194.175], ["M9", 438.080, 199.175], ["M9", 438.080, 204.175],
  ["M9", 438.080, 244.175], ["M9", 438.080, 249.175], ["M9", 438.080, 254.175],
]
sources.VSS = [
  ["M9", 13.080, 44.175], ["M9", 13.080, 49.175], ["M9", 13.080, 54.175],
  ["M9", 13.080, 94.175], ["M9", 13.080, 99.175], ["M9", 13.080, 104.175],
  ["M9", 13.080, 144.175], ["M9", 13.080, 149.175], ["M9", 13.080, 154.175],
  ["M9", 13.080, 194.175], ["M9", 13.080, 199.175], ["M9", 13.080, 204.175],
  ["M9", 13.080, 244.175], ["M9", 13.080, 249.175], ["M9", 13.080, 254.175],
  ["M9", 63.080, 44.175], ["M9", 63.080, 49.175], ["M9", 63.080, 54.175],
  ["M9", 63.080, 94.175], ["M9", 63.080, 99.175], ["M9", 63.080, 104.175],
  ["M9", 63.080, 144.175], ["M9", 63.080, 149.175], ["M9", 63.080, 154.175],
  ["M9", 63.080, 194.175], ["M9", 63.080, 199.175], ["M9", 63.080, 204.175],
  ["M9", 63.080, 244.175], ["M9", 63.080, 249.175], ["M9", 63.080, 254.175],
  ["M9", 113.080, 44.175], ["M9", 113.080, 49.175], ["M9", 113.080, 54.175],
  ["M9", 113.080, 94.175], ["M9", 113.080, 99.175], ["M9", 113.080, 104.175],
  ["M9", 113.080, 144.175], ["M9", 113.080, 149.175], ["M9", 113.080, 154.175],
  ["M9", 113.080, 194.175], ["M9", 113.080, 199.175], ["M9", 113.080, 204.175],
  ["M9", 113.080, 244.175], ["M9", 113.080, 249.175], ["M9", 113.080, 254.175],
  ["M9", 163.080, 44.175], ["M9", 163.080, 49.175], ["M9", 163.080, 54.175],
  ["M9", 163.080, 94.175], ["M9", 163.080, 99.175], ["M9", 163.080, 104.175],
  ["M9", 163.080, 144.175], ["M9", 163.080, 149.175], ["M9", 163.080, 154.175],
  ["M9", 163.080, 194.175], ["M9", 163.080, 199.175], ["M9", 163.080, 204.175],
  ["M9", 163.080, 244.175], ["M9", 163.080, 249.175], ["M9", 163.080, 254.175],
  ["M9", 213.080, 44.175], ["M9", 213.080, 49.175], ["M9", 213.080, 54.175],
  ["M9", 213.080, 94.175], ["M9", 213.080, 99.175], ["M9", 213.080, 104.175],
  ["M9", 213.080, 144.175], ["M9", 213.080, 149.175], ["M9", 213.080, 154.175],
  ["M9", 213.080, 194.175], ["M9", 213.080, 199.175], ["M9", 213.080, 204.175],
  ["M9", 213.080, 244.175], ["M9", 213.080, 249.175], ["M9", 213.080, 254.175],
  ["M9", 263.080, 44.175], ["M9", 263.080, 49.175], ["M9", 263.080, 54.175],
  ["M9", 263.080, 94.175], ["M9", 263.080, 99.175], ["M9", 263.080, 104.175],
  ["M9", 263.080, 144.175], ["M9", 263.080, 149.175], ["M9", 263.080, 154.175],
  ["M9", 263.080, 194.175], ["M9", 263.080, 199.175], ["M9", 263.080, 204.175],
  ["M9", 263.080, 244.175], ["M9", 263.080, 249.175], ["M9", 263.080, 254.175],
  ["M9", 313.080, 44.175], ["M9", 313.080, 49.175], ["M9", 313.080, 54.175],
  ["M9", 313.080, 94.175], ["M9", 313.080, 99.175], ["M9", 313.080, 104.175],
  ["M9", 313.080, 144.175], ["M9", 313.080, 149.175], ["M9", 313.080, 154.175],
  ["M9", 313.080, 194.175], ["M9", 313.080, 199.175], ["M9", 313.080, 204.175],
  ["M9", 313.080, 244.175], ["M9", 313.080, 249.175], ["M9", 313.080, 254.175],
  ["M9", 363.080, 44.175], ["M9", 363.080, 49.175], ["M9", 363.080, 54.175],
  ["M9", 363.080, 94.175], ["M9", 363.080, 99.175], ["M9", 363.080, 104.175],
  ["M9", 363.080, 144.175], ["M9", 363.080, 149.175], ["M9", 363.080, 154.175],
  ["M9", 363.080, 194.175], ["M9", 363.080, 199.175], ["M9", 363.080, 204.175],
  ["M9", 363.080, 244.175], ["M9", 363.080, 249.175], ["M9", 363.080, 254.175],
  ["M9", 413.080, 44.175], ["M9", 413.080, 49.175], ["M9", 413.080, 54.175],
  ["M9", 413.080, 94.175], ["M9", 413.080, 99.175], ["M9", 413.080, 104.175],
  ["M9", 413.080, 144.175], ["M9", 413.080, 149.175], ["M9", 413.080, 154.175],
  ["M9", 413.080, 194.175], ["M9", 413.080, 199.175], ["M9", 413.080, 204.175],
  ["M9", 413.080, 244.175], ["M9", 413.080, 249.175], ["M9", 413.080, 254.175],
  ["M9", 463.080, 44.175], ["M9", 463.080, 49.175], ["M9", 463.080, 54.175],
  ["M9", 463.080, 94.175], ["M9", 463.080, 99.175], ["M9", 463.080, 104.175],
  ["M9", 463.080, 144.175], ["M9", 463.080, 149.175], ["M9", 463.080, 154.175],
  ["M9", 463.080, 194.175], ["M9", 463.080, 199.175], ["M9", 463.080, 204.175],
  ["M9", 463.080, 244.175], ["M9", 463.080, 249.175], ["M9", 463.080, 254.175],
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
