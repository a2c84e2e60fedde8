include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR := $(PROJECT_DIR)/flow/eq_partition

export DESIGN_NAME     = eq_partition
export DESIGN_NICKNAME = eq_partition

# SYNTHESIS
BM_UNITS ?= 3
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))
export VERILOG_TOP_PARAMS = BM_UNITS $(BM_UNITS)
export SDC_FILE           = $(PROJECT_DIR)/constraints/eq_partition.sdc
export LEVEL_SDC          = $(PROJECT_DIR)/constraints/eq_partition.sdc
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
# Revision 2.1 of the floorplan (doc/plan.rst, Floorplan): a core of 4,244
# sites by 349 rows, 229.176 x 94.230 um (2.43:1), which holds the mended
# netlist's cells and SRAMs at 54.9%, inside a margin of 1.08 um.
export CORE_MARGIN_UM      = 1.08
export DIE_AREA            = 0 0 231.336 96.390
export CORE_AREA           = 1.08 1.08 230.256 95.310
export PLAN_UTILIZATION    = 0.54
# The burst SRAM stands at the east end of the core, the decision SRAM west of
# it, with a gap for the burst SRAM's pins behind the decision SRAM.
export SRAM_GAP_UM         = 5.0
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/pins.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER   = M6

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_DIR)/flow/report_place.tcl

# CLOCK TREE
# From the pin in the middle of the north edge the farthest register is about
# 210 um away, and the tree uses the largest LVT buffers (flow/tree_trial).
# Leaves of up to 50 sinks within 100 um reached 73.5 ps of slew at TT in
# run 9 behind a BUFx24, most of it on the wire, where an SRAM's 25 fF clock
# pin shared the leaf. Leaves of 25 sinks within 40 um keep under the 60 ps
# limit.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 40 \
                  -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ECO ON THE ROUTED DATABASE
# Slew and capacitance are repaired on the extracted routes to 10% inside
# their limits (eco_slew.tcl).
export ECO_SLEW_MARGIN_PCT = 10
export ECO_CAP_MARGIN_PCT  = 10
