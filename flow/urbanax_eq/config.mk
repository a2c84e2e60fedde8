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
export ADDITIONAL_GDS       = $(PARTITION_VIEWS)/6_final.gds

# FLOORPLAN
# Revision 2.1 of the floorplan (doc/plan.rst, Floorplan): a core of 8,800
# sites by 1,097 rows, 475.200 x 296.190 um, in an outline of 1.6:1. It holds
# the partitions in a 2 x 2 block against the south edge and the ring SRAMs in
# a band along the north edge, and the netlist's cells and SRAMs at 52.4% of
# the core less the partitions.
export CORE_MARGIN_UM       = 1.08
export DIE_AREA             = 0 0 477.360 298.350
export CORE_AREA            = 1.08 1.08 476.280 297.270
export PLAN_UTILIZATION     = 0.52
export PARTITION_CHANNEL_UM = 12
export SRAM_PAIR_CHANNEL_UM = 20
export HUB_UM               = 90
export PRE_FLOORPLAN_TCL    = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS       = $(LEVEL_DIR)/pins.tcl
export POST_TAPCELL_TCL     = $(LEVEL_DIR)/trunk.tcl
export TRUNK_GATE_CELL      = ICGx4_ASAP7_75t_L
export TRUNK_DIVIDER_CELL   = SDFHx4_ASAP7_75t_L
export SOFT_PORT_REGISTERS  = ^u_softbit_collector/(soft_data|soft_last|output_valid|skid_data|skid_last|skid_valid)
export SOFT_PORT_INSET_UM   = 6
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER    = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_DIR)/flow/report_place.tcl

# CLOCK TRUNK AND TREES
# The trunk from the core test mux to the regional gates and the lite divider
# is built by hand ahead of the tree builder, and the top tree is balanced
# against the partitions after it (see the two scripts).
export PRE_CTS_TCL          = $(LEVEL_DIR)/clock_trunk.tcl
export CLOCK_BALANCE_TCL    = $(LEVEL_DIR)/clock_balance.tcl
export TRUNK_ROOT_CELL      = BUFx24_ASAP7_75t_L
export TRUNK_BRANCH_CELL    = BUFx16f_ASAP7_75t_L
export TOP_CTS_BUF_LIST     = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Planned levels below the hub, the lite mux and the dfe mux
# (clock_levels.tcl): a first level per region, taps over sinks within
# LEVEL_TAP_SPAN_UM, a gate or local buffer at each tap, then the leaves.
export TRUNK_INVERTER_CELL  = INVx13_ASAP7_75t_L
export TRUNK_MUX_CELL       = AO22x2_ASAP7_75t_L
# At SS with 23 fF the DC gate takes 29.7 ps against the ICGx4's 49.3 ps.
export LEVEL_GATE_CELL      = ICGx8DC_ASAP7_75t_L
export LEVEL_TAP_CELL       = BUFx16f_ASAP7_75t_L
export LEVEL_LOCAL_CELL     = BUFx12f_ASAP7_75t_L
export LEVEL_TAP_SPAN_UM    = 70
export LEVEL_LOCAL_SPAN_UM  = 40
export LEVEL_LOCAL_SINKS    = 150
export LEVEL_LEAF_CELL      = BUFx12f_ASAP7_75t_L
export LEVEL_LEAF_SINKS     = 24
export LEVEL_LEAF_SPAN_UM   = 35
export LEVEL_LEAF_FANOUT    = 16
export LEVEL_GATE_TAP_SINKS = 500
export MIN_CLK_ROUTING_LAYER = M6
export CLOCK_WIRE_LAYER      = M6
export BALANCE_CELL         = BUFx4_ASAP7_75t_L
export BALANCE_STAGES       = route
# The partitions' own tree takes 260 ps (run 10), so waiting for their flops
# would put the top registers about 200 ps past the top's insertion limit.
export BALANCE_TO_PARTITIONS = 0
export BALANCE_STEP_PS      = 25
export LITE_PORT_CELL       = BUFx12f_ASAP7_75t_L
# From the clock pin of a regional gate to the mean partition flop at SS: the
# gate and the partition's own tree, 275 ps in run 9's routed clock report
# (partition flops at 527 ps, their gate's clock pin at 252 ps).
export BALANCE_GATE_TO_FLOPS_PS = 275
# The ring SRAMs are clocked this far ahead of the top tree (clock_trunk.tcl).
export SRAM_CLOCK_CELL = BUFx12f_ASAP7_75t_L
export SRAM_LEAD_PS    = 60

# The branches are balanced again on the global routes, and timing is
# repaired after that at the start of detailed routing, so the flow's own
# repair at global routing is skipped and the tree stage repairs setup only.
export CTS_REPAIR_HOLD         = 0
# The global router sees only the partitions' abstract, so that nets cross
# them on M7 (grt_partitions.tcl, sourced by every later top session).
export PRE_GLOBAL_ROUTE_TCL    = $(LEVEL_DIR)/grt_partitions.tcl
export POST_GLOBAL_ROUTE_TCL   = $(LEVEL_DIR)/route_balance.tcl
export PRE_DETAIL_ROUTE_TCL    = $(LEVEL_DIR)/route_repair.tcl
export POST_DETAIL_ROUTE_TCL   = $(LEVEL_DIR)/route_eco.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# ECO ON THE ROUTED DATABASE
# Two sessions after routing (flow.mk): hold in shift, then slew, setup, hold
# and the clock fixes in function, with the design routed again. The
# margins cover the typical corner, which the flow does not load, and the
# routing after the repair: on run 11 sign-off read hold up to 23 ps below
# the ECO's figure once the design was routed again.
export ECO_SHIFT_HOLD_MARGIN_PS = 30
export ECO_HOLD_MARGIN_PS       = 20
export ECO_SETUP_MARGIN_PS      = 5
export ECO_SLEW_MARGIN_PCT      = 10
# Global routing in the ECO sessions sees the partitions' abstract only
export ECO_GRT_TCL              = $(LEVEL_DIR)/grt_partitions.tcl
# The strongest hold cell only, since HB1xp67 on a long wire broke the slew
# limit on run 11.
export ECO_HOLD_CELLS           = HB4xp67_ASAP7_75t_*
export ECO_PORT_REGISTERS       = u_softbit_collector/*
export ECO_CLOCK_WIRE_PS        = 60
export ECO_CLOCK_SLEW_PS        = 55
export ECO_CLOCK_WIRE_FF_PER_UM = 0.145

# Second round, one session a step (eco_timing.tcl). Its setup margin also
# binds its hold repair, because routing on run 11 took up to 45 ps of setup
# from paths that the first round had left with a few picoseconds.
export ECO2_SETUP_MARGIN_PS      = 20
export ECO2_HOLD_MARGIN_PS       = 20
export ECO2_SHIFT_HOLD_MARGIN_PS = 25
# An HB4xp67 adds up to about 125 ps at the slow corner.
export ECO2_CRITICAL_PS          = 150
export ECO2_MEND_CELL            = HB4xp67_ASAP7_75t_R
# Shift: about 70 ps at the fast corner on the lite mux's scan input, where
# lite-to-core hold reads -14.9 ps and core-to-lite +165.5 ps.
export ECO2_LITE_SCAN_PIN         = u_clock_reset/u_lite_mux/mux_cell/B1
export ECO2_LITE_SCAN_DELAY_CELL  = BUFx4_ASAP7_75t_L
export ECO2_LITE_SCAN_DELAY_CELLS = 6
# Third round: repeaters on wires of more than 60 ps on paths short of setup
export ECO3_REPEATER_CELL         = BUFx6f_ASAP7_75t_R

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/upper_metal_rc.tcl
# Fourth round (eco_port_skew.tcl): delay cells on the clock pins of port
# registers clocked earlier than their clock's mean by more than 4.5% of the
# period, against sign-off's 5% for ASAP7. Only lite_clk missed it on run 14.
export ECO_SKEW_CLOCKS     = lite_clk
export ECO_SKEW_LIMIT_PCT  = 4.5
export ECO_SKEW_CELL       = BUFx4_ASAP7_75t_L
export ECO_SKEW_MAX_CELLS  = 3
