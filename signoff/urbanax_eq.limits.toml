kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells

[limits]
ir_drop_pct = 2.0              # with 1.0% in a partition, 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 3.0

# CLOCKS
[[timing.clock]]
name = ["lite_clk", "lite_clk_out"]
modes = ["func"]
period_ns = 2.2222
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = ["dfe_clk"]
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.008, 0.500]

[[timing.clock]]
name = ["*"]                   # core_clk and the regional gates' eq_clk0 to eq_clk3
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]                   # scan_clk, on every tree
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# PORTS
[[timing.port]]
name = ["dfe_*"]
modes = ["func"]
input_ns = [1.0, 7.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["soft_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"                # counted from the forwarded lite_clk_out
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_timeslot_cycles"   # 16 bursts delivered within 48 us at 900 MHz
max = 43200

# OUTLINE
# 52% of the frozen netlist's cells and ring SRAMs beside four partitions,
# at 1.6:1 with the core margins. The band allows for row and site rounding.
[[goal]]
figure = "die_area_um2"
min = 136400
max = 143400
