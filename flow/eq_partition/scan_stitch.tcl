# SCAN CHAINS
# Four chains of equal length on the eq_clk tree, each in a strip of the core.
source $::env(PROJECT_DIR)/flow/scan.tcl
scan_stitch {eq_clk {0 1 2 3}} $::env(RESULTS_DIR)/scan_chains.tsv
