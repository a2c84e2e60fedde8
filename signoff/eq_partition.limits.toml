kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0              # with 2.0% at the top, 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.0

# CLOCKS
[[timing.clock]]
name = ["*"]                   # eq_clk
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]                   # scan_clk on the eq_clk port
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# OUTLINE
# 54% of the frozen netlist's cells and SRAMs, at the planned 2.44:1 core,
# with the core margins. The band allows for row and site rounding.
[[goal]]
figure = "die_area_um2"
min = 21200
max = 22300
