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
  ["M9", 58.080, 10.380], ["M9", 58.080, 15.380],
  ["M9", 58.080, 55.380], ["M9", 58.080, 60.380], ["M9", 58.080, 65.380],
  ["M9", 58.080, 105.380], ["M9", 58.080, 110.380], ["M9", 58.080, 115.380],
  ["M9", 58.080, 155.380], ["M9", 58.080, 160.380], ["M9", 58.080, 165.380],
  ["M9", 58.080, 205.380], ["M9", 58.080, 210.380], ["M9", 58.080, 215.380],
  ["M9", 58.080, 255.380], ["M9", 58.080, 260.380], ["M9", 58.080, 265.380],
  ["M9", 58.080, 305.380], ["M9", 58.080, 310.380], ["M9", 58.080, 315.380],
  ["M9", 108.080, 10.380], ["M9", 108.080, 15.380],
  ["M9", 108.080, 55.380], ["M9", 108.080, 60.380], ["M9", 108.080, 65.380],
  ["M9", 108.080, 105.380], ["M9", 108.080, 110.380], ["M9", 108.080, 115.380],
  ["M9", 108.080, 155.380], ["M9", 108.080, 160.380], ["M9", 108.080, 165.380],
  ["M9", 108.080, 205.380], ["M9", 108.080, 210.380], ["M9", 108.080, 215.380],
  ["M9", 108.080, 255.380], ["M9", 108.080, 260.380], ["M9", 108.080, 265.380],
  ["M9", 108.080, 305.380], ["M9", 108.080, 310.380], ["M9", 108.080, 315.380],
  ["M9", 158.080, 10.380], ["M9", 158.080, 15.380],
  ["M9", 158.080, 55.380], ["M9", 158.080, 60.380], ["M9", 158.080, 65.380],
  ["M9", 158.080, 105.380], ["M9", 158.080, 110.380], ["M9", 158.080, 115.380],
  ["M9", 158.080, 155.380], ["M9", 158.080, 160.380], ["M9", 158.080, 165.380],
  ["M9", 158.080, 205.380], ["M9", 158.080, 210.380], ["M9", 158.080, 215.380],
  ["M9", 158.080, 255.380], ["M9", 158.080, 260.380], ["M9", 158.080, 265.380],
  ["M9", 158.080, 305.380], ["M9", 158.080, 310.380], ["M9", 158.080, 315.380],
  ["M9", 208.080, 10.380], ["M9", 208.080, 15.380],
  ["M9", 208.080, 55.380], ["M9", 208.080, 60.380], ["M9", 208.080, 65.380],
  ["M9", 208.080, 105.380], ["M9", 208.080, 110.380], ["M9", 208.080, 115.380],
  ["M9", 208.080, 155.380], ["M9", 208.080, 160.380], ["M9", 208.080, 165.380],
  ["M9", 208.080, 205.380], ["M9", 208.080, 210.380], ["M9", 208.080, 215.380],
  ["M9", 208.080, 255.380], ["M9", 208.080, 260.380], ["M9", 208.080, 265.380],
  ["M9", 208.080, 305.380], ["M9", 208.080, 310.380], ["M9", 208.080, 315.380],
  ["M9", 258.080, 10.380], ["M9", 258.080, 15.380],
  ["M9", 258.080, 55.380], ["M9", 258.080, 60.380], ["M9", 258.080, 65.380],
  ["M9", 258.080, 105.380], ["M9", 258.080, 110.380], ["M9", 258.080, 115.380],
  ["M9", 258.080, 155.380], ["M9", 258.080, 160.380], ["M9", 258.080, 165.380],
  ["M9", 258.080, 205.380], ["M9", 258.080, 210.380], ["M9", 258.080, 215.380],
  ["M9", 258.080, 255.380], ["M9", 258.080, 260.380], ["M9", 258.080, 265.380],
  ["M9", 258.080, 305.380], ["M9", 258.080, 310.380], ["M9", 258.080, 315.380],
  ["M9", 308.080, 10.380], ["M9", 308.080, 15.380],
  ["M9", 308.080, 55.380], ["M9", 308.080, 60.380], ["M9", 308.080, 65.380],
  ["M9", 308.080, 105.380], ["M9", 308.080, 110.380], ["M9", 308.080, 115.380],
  ["M9", 308.080, 155.380], ["M9", 308.080, 160.380], ["M9", 308.080, 165.380],
  ["M9", 308.080, 205.380], ["M9", 308.080, 210.380], ["M9", 308.080, 215.380],
  ["M9", 308.080, 255.380], ["M9", 308.080, 260.380], ["M9", 308.080, 265.380],
  ["M9", 308.080, 305.380], ["M9", 308.080, 310.380], ["M9", 308.080, 315.380],
  ["M9", 358.080, 10.380], ["M9", 358.080, 15.380],
  ["M9", 358.080, 55.380], ["M9", 358.080, 60.380], ["M9", 358.080, 65.380],
  ["M9", 358.080, 105.380], ["M9", 358.080, 110.380], ["M9", 358.080, 115.380],
  ["M9", 358.080, 155.380], ["M9", 358.080, 160.380], ["M9", 358.080, 165.380],
  ["M9", 358.080, 205.380], ["M9", 358.080, 210.380], ["M9", 358.080, 215.380],
  ["M9", 358.080, 255.380], ["M9", 358.080, 260.380], ["M9", 358.080, 265.380],
  ["M9", 358.080, 305.380], ["M9", 358.080, 310.380], ["M9", 358.080, 315.380],
  ["M9", 408.080, 10.380], ["M9", 408.080, 15.380],
  ["M9", 408.080, 55.380], ["M9", 408.080, 60.380], ["M9", 408.080, 65.380],
  ["M9", 408.080, 105.380], ["M9", 408.080, 110.380], ["M9", 408.080, 115.380],
  ["M9", 408.080, 155.380], ["M9", 408.080, 160.380], ["M9", 408.080, 165.380],
  ["M9", 408.080, 205.380], ["M9", 408.080, 210.380], ["M9", 408.080, 215.380],
  ["M9", 408.080, 255.380], ["M9", 408.080, 260.380], ["M9", 408.080, 265.380],
  ["M9", 408.080, 305.380], ["M9", 408.080, 310.380], ["M9", 408.080, 315.380],
  ["M9", 458.080, 10.380], ["M9", 458.080, 15.380],
  ["M9", 458.080, 55.380], ["M9", 458.080, 60.380], ["M9", 458.080, 65.380],
  ["M9", 458.080, 105.380], ["M9", 458.080, 110.380], ["M9", 458.080, 115.380],
  ["M9", 458.080, 155.380], ["M9", 458.080, 160.380], ["M9", 458.080, 165.380],
  ["M9", 458.080, 205.380], ["M9", 458.080, 210.380], ["M9", 458.080, 215.380],
  ["M9", 458.080, 255.380], ["M9", 458.080, 260.380], ["M9", 458.080, 265.380],
  ["M9", 458.080, 305.380], ["M9", 458.080, 310.380], ["M9", 458.080, 315.380],
]
sources.VSS = [
  ["M9", 33.080, 5.380], ["M9", 33.080, 10.380], ["M9", 33.080, 15.380],
  ["M9", 33.080, 55.380], ["M9", 33.080, 60.380], ["M9", 33.080, 65.380],
  ["M9", 33.080, 105.380], ["M9", 33.080, 110.380], ["M9", 33.080, 115.380],
  ["M9", 33.080, 155.380], ["M9", 33.080, 160.380], ["M9", 33.080, 165.380],
  ["M9", 33.080, 205.380], ["M9", 33.080, 210.380], ["M9", 33.080, 215.380],
  ["M9", 33.080, 255.380], ["M9", 33.080, 260.380], ["M9", 33.080, 265.380],
  ["M9", 33.080, 305.380], ["M9", 33.080, 310.380],
  ["M9", 83.080, 5.380], ["M9", 83.080, 10.380], ["M9", 83.080, 15.380],
  ["M9", 83.080, 55.380], ["M9", 83.080, 60.380], ["M9", 83.080, 65.380],
  ["M9", 83.080, 105.380], ["M9", 83.080, 110.380], ["M9", 83.080, 115.380],
  ["M9", 83.080, 155.380], ["M9", 83.080, 160.380], ["M9", 83.080, 165.380],
  ["M9", 83.080, 205.380], ["M9", 83.080, 210.380], ["M9", 83.080, 215.380],
  ["M9", 83.080, 255.380], ["M9", 83.080, 260.380], ["M9", 83.080, 265.380],
  ["M9", 83.080, 305.380], ["M9", 83.080, 310.380],
  ["M9", 133.080, 5.380], ["M9", 133.080, 10.380], ["M9", 133.080, 15.380],
  ["M9", 133.080, 55.380], ["M9", 133.080, 60.380], ["M9", 133.080, 65.380],
  ["M9", 133.080, 105.380], ["M9", 133.080, 110.380], ["M9", 133.080, 115.380],
  ["M9", 133.080, 155.380], ["M9", 133.080, 160.380], ["M9", 133.080, 165.380],
  ["M9", 133.080, 205.380], ["M9", 133.080, 210.380], ["M9", 133.080, 215.380],
  ["M9", 133.080, 255.380], ["M9", 133.080, 260.380], ["M9", 133.080, 265.380],
  ["M9", 133.080, 305.380], ["M9", 133.080, 310.380],
  ["M9", 183.080, 5.380], ["M9", 183.080, 10.380], ["M9", 183.080, 15.380],
  ["M9", 183.080, 55.380], ["M9", 183.080, 60.380], ["M9", 183.080, 65.380],
  ["M9", 183.080, 105.380], ["M9", 183.080, 110.380], ["M9", 183.080, 115.380],
  ["M9", 183.080, 155.380], ["M9", 183.080, 160.380], ["M9", 183.080, 165.380],
  ["M9", 183.080, 205.380], ["M9", 183.080, 210.380], ["M9", 183.080, 215.380],
  ["M9", 183.080, 255.380], ["M9", 183.080, 260.380], ["M9", 183.080, 265.380],
  ["M9", 183.080, 305.380], ["M9", 183.080, 310.380],
  ["M9", 233.080, 5.380], ["M9", 233.080, 10.380], ["M9", 233.080, 15.380],
  ["M9", 233.080, 55.380], ["M9", 233.080, 60.380], ["M9", 233.080, 65.380],
  ["M9", 233.080, 105.380], ["M9", 233.080, 110.380], ["M9", 233.080, 115.380],
  ["M9", 233.080, 155.380], ["M9", 233.080, 160.380], ["M9", 233.080, 165.380],
  ["M9", 233.080, 205.380], ["M9", 233.080, 210.380], ["M9", 233.080, 215.380],
  ["M9", 233.080, 255.380], ["M9", 233.080, 260.380], ["M9", 233.080, 265.380],
  ["M9", 233.080, 305.380], ["M9", 233.080, 310.380],
  ["M9", 283.080, 5.380], ["M9", 283.080, 10.380], ["M9", 283.080, 15.380],
  ["M9", 283.080, 55.380], ["M9", 283.080, 60.380], ["M9", 283.080, 65.380],
  ["M9", 283.080, 105.380], ["M9", 283.080, 110.380], ["M9", 283.080, 115.380],
  ["M9", 283.080, 155.380], ["M9", 283.080, 160.380], ["M9", 283.080, 165.380],
  ["M9", 283.080, 205.380], ["M9", 283.080, 210.380], ["M9", 283.080, 215.380],
  ["M9", 283.080, 255.380], ["M9", 283.080, 260.380], ["M9", 283.080, 265.380],
  ["M9", 283.080, 305.380], ["M9", 283.080, 310.380],
  ["M9", 333.080, 5.380], ["M9", 333.080, 10.380], ["M9", 333.080, 15.380],
  ["M9", 333.080, 55.380], ["M9", 333.080, 60.380], ["M9", 333.080, 65.380],
  ["M9", 333.080, 105.380], ["M9", 333.080, 110.380], ["M9", 333.080, 115.380],
  ["M9", 333.080, 155.380], ["M9", 333.080, 160.380], ["M9", 333.080, 165.380],
  ["M9", 333.080, 205.380], ["M9", 333.080, 210.380], ["M9", 333.080, 215.380],
  ["M9", 333.080, 255.380], ["M9", 333.080, 260.380], ["M9", 333.080, 265.380],
  ["M9", 333.080, 305.380], ["M9", 333.080, 310.380],
  ["M9", 383.080, 5.380], ["M9", 383.080, 10.380], ["M9", 383.080, 15.380],
  ["M9", 383.080, 55.380], ["M9", 383.080, 60.380], ["M9", 383.080, 65.380],
  ["M9", 383.080, 105.380], ["M9", 383.080, 110.380], ["M9", 383.080, 115.380],
  ["M9", 383.080, 155.380], ["M9", 383.080, 160.380], ["M9", 383.080, 165.380],
  ["M9", 383.080, 205.380], ["M9", 383.080, 210.380], ["M9", 383.080, 215.380],
  ["M9", 383.080, 255.380], ["M9", 383.080, 260.380], ["M9", 383.080, 265.380],
  ["M9", 383.080, 305.380], ["M9", 383.080, 310.380],
  ["M9", 433.080, 5.380], ["M9", 433.080, 10.380], ["M9", 433.080, 15.380],
  ["M9", 433.080, 55.380], ["M9", 433.080, 60.380], ["M9", 433.080, 65.380],
  ["M9", 433.080, 105.380], ["M9", 433.080, 110.380], ["M9", 433.080, 115.380],
  ["M9", 433.080, 155.380], ["M9", 433.080, 160.380], ["M9", 433.080, 165.380],
  ["M9", 433.080, 205.380], ["M9", 433.080, 210.380], ["M9", 433.080, 215.380],
  ["M9", 433.080, 255.380], ["M9", 433.080, 260.380], ["M9", 433.080, 265.380],
  ["M9", 433.080, 305.380], ["M9", 433.080, 310.380],
  ["M9", 483.080, 5.380], ["M9", 483.080, 10.380], ["M9", 483.080, 15.380],
  ["M9", 483.080, 55.380], ["M9", 483.080, 60.380], ["M9", 483.080, 65.380],
  ["M9", 483.080, 105.380], ["M9", 483.080, 110.380], ["M9", 483.080, 115.380],
  ["M9", 483.080, 155.380], ["M9", 483.080, 160.380], ["M9", 483.080, 165.380],
  ["M9", 483.080, 205.380], ["M9", 483.080, 210.380], ["M9", 483.080, 215.380],
  ["M9", 483.080, 255.380], ["M9", 483.080, 260.380], ["M9", 483.080, 265.380],
  ["M9", 483.080, 305.380], ["M9", 483.080, 310.380],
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
