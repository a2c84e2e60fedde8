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
export START_UTILIZATION   = 0.54
# Width over height, as in the planned 81 x 126 um
export OUTLINE_ASPECT      = 0.64
export CORE_MARGIN_UM      = 1.08
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/pins.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER   = M6

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_DIR)/flow/report_place.tcl
