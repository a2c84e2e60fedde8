# SCAN CHAINS
# A chain never leaves its tree, so core_clk takes four chains and dfe_clk
# and lite_clk one each. The partitions' chains run inside the partitions.
source $::env(PROJECT_DIR)/flow/scan.tcl
scan_stitch {
  u_clock_reset/u_core_mux/* {0 1 2 3}
  u_clock_reset/u_dfe_mux/*  {4}
  u_clock_reset/u_lite_mux/* {5}
} $::env(RESULTS_DIR)/scan_chains.tsv
