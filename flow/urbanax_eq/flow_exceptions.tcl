# FLOW-ONLY HOLD EXCEPTIONS
# The AXI ports are timed against lite_clk_out, a clock generated from the
# divided lite_clk. With both corners loaded, its latency at the fast corner
# is taken from the slow one, so the flow sees hold misses of about 270 ps
# at these ports that sign-off, one corner at a time, does not. Their hold
# is left to the forwarded clock's own balancing and judged at sign-off,
# which reads the constraints without this file.
set_false_path -hold -from [ports_matching axi_* input]
set_false_path -hold -to [ports_matching axi_* output]
