include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR := $(PROJECT_DIR)/flow/urbanax_eq
PARTITION_VIEWS  = $(WORK_HOME)/results/asap7/eq_partition/base

export DESIGN_NAME     = urbanax_eq
export DESIGN_NICKNAME = urbanax_eq

# SYNTHESIS
# The partition is a hardened block here. Its RTL is read for its ports, and
# the frontend still wants the SRAMs inside it to be known cells.
export VERILOG_FILES        = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                              $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                              $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))
export SYNTH_BLACKBOXES     = eq_partition
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/canonicalize.tcl
export SDC_FILE             = $(PROJECT_DIR)/constraints/urbanax_eq.sdc
export LEVEL_SDC            = $(PROJECT_DIR)/constraints/urbanax_eq.sdc
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                              $(PARTITION_VIEWS)/eq_partition.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_SLOW_LIBS = $(PARTITION_VIEWS)/eq_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_VIEWS)/eq_partition_fast.lib
export ADDITIONAL_TYP_LIBS  = $(PARTITION_VIEWS)/eq_partition_typ.lib

# FLOORPLAN
export START_UTILIZATION    = 0.52
export OUTLINE_ASPECT       = 1.6
export CORE_MARGIN_UM       = 1.08
export TRUNK_STRIP_UM       = 12
export PARTITION_CHANNEL_UM = 12
export PRE_FLOORPLAN_TCL    = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS       = $(LEVEL_DIR)/pins.tcl
export POST_TAPCELL_TCL     = $(LEVEL_DIR)/trunk.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER    = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_DIR)/flow/report_place.tcl

# CLOCK TREE AND ROUTING
# Hold repair after the tree ran out of buffers on a 735 ps miss at the lite
# reset synchronizer. A divided clock takes the slow corner's latency at the
# fast corner too when both corners are loaded, which is the likely cause,
# but it has not been checked one corner at a time yet. Hold is left to the
# sign-off report until then.
export CTS_REPAIR_HOLD         = 0
export SKIP_INCREMENTAL_REPAIR = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/upper_metal_rc.tcl
