# PLATFORM
export PLATFORM    = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Flops and clock buffers must be RVT and LVT, and SLVT is held to 32% of the
# cells, so the mapper gets RVT and LVT only and the flops come from the RVT library.
export ASAP7_USE_VT = RVT LVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# CORNERS
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_TYP_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
# Array registers stay registers with their own names, so that sign-off pairs
# every RTL register with its netlist register by name.
export SYNTH_SLANG_ARGS        = --no-implicit-memories
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# FLOORPLAN
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO  = 2 2

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export SKIP_REPORT_METRICS    = 1

# CLOCK TREE
# Repair runs in the post-tree hook, once the constraints see the tree.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# TIMING REPAIR
# Hold inside a partition reads a few picoseconds worse in flat timing than
# alone, so the flow keeps a margin on hold.
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0

# ROUTING
export OR_SEED = 1
