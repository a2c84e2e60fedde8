FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath build/flow)
BM_UNITS  ?= 3

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Results repeat exactly only at one thread count, so it is pinned.
FLOW_THREADS := 12

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_THREADS) BM_UNITS=$(BM_UNITS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

PARTITION_CONFIG  := $(abspath flow/eq_partition/config.mk)
PARTITION_RESULTS := $(FLOW_WORK)/results/asap7/eq_partition/base
TOP_CONFIG        := $(abspath flow/urbanax_eq/config.mk)
TOP_RESULTS       := $(FLOW_WORK)/results/asap7/urbanax_eq/base

# The top level reads the routed partition. Earlier stages serve for trials.
PARTITION_VIEW_STAGE ?= 6_final
PARTITION_CORNERS    := slow fast typ
PARTITION_VIEWS      := $(PARTITION_RESULTS)/eq_partition.lef \
                        $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_RESULTS)/eq_partition_$(corner).lib)

.PHONY: synth-partition floorplan-partition global-place-partition place-partition cts-partition grt-partition route-partition
.PHONY: final-partition abstract-partition views-partition tree-trial-partition tree-trial-top
.PHONY: synth-top floorplan-top global-place-top place-top cts-top grt-top route-top eco-top final-top power-sources
.PHONY: check-floorplan check-floorplan-partition check-floorplan-top early early-partition early-top

# PARTITION
# Each stage runs only where its stamp differs (flow/stamps.mk).
PARTITION_VIEW_FILES := eq_partition.lef eq_partition_*.lib

synth-partition:
	$(call flow_stage,eq_partition,synth,first synth,,1_synth.odb 1_synth.sdc,$(STAMP_CLEAR_SYNTH) $(PARTITION_VIEW_FILES),do-yosys-canonicalize do-yosys do-1_synth)

floorplan-partition: synth-partition
	$(call flow_stage,eq_partition,floorplan,floorplan,eq_partition/synth,2_floorplan.odb 2_floorplan.sdc,$(STAMP_CLEAR_FLOORPLAN) $(PARTITION_VIEW_FILES),do-floorplan)

# Global placement is a stage of its own, because CI stops there.
global-place-partition: floorplan-partition
	$(call flow_stage,eq_partition,global_place,place,eq_partition/floorplan,3_3_place_gp.odb,$(STAMP_CLEAR_GLOBAL_PLACE) $(PARTITION_VIEW_FILES),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-partition: global-place-partition
	$(call flow_stage,eq_partition,place,place,eq_partition/global_place,3_place.odb 3_place.sdc,$(STAMP_CLEAR_PLACE) $(PARTITION_VIEW_FILES),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts-partition: place-partition
	$(call flow_stage,eq_partition,cts,cts,eq_partition/place,4_cts.odb 4_cts.sdc,$(STAMP_CLEAR_CTS) $(PARTITION_VIEW_FILES),do-cts)

grt-partition: cts-partition
	$(call flow_stage,eq_partition,grt,grt,eq_partition/cts,5_1_grt.odb 5_1_grt.sdc,$(STAMP_CLEAR_GRT) $(PARTITION_VIEW_FILES),do-5_1_grt)

route-partition: grt-partition
	$(call flow_stage,eq_partition,route,route,eq_partition/grt,5_2_route.odb,$(STAMP_CLEAR_ROUTE) $(PARTITION_VIEW_FILES),do-5_2_route)

# SLEW ON THE ROUTED PARTITION
# Slew and capacitance are repaired on the extracted routes, and the design
# is routed again (flow/eq_partition/eco_slew.tcl). Keeping the wires of the
# unchanged nets, as the top's rounds do, stopped the detailed router in its
# first pass on run 20 with DRT-1231 at the scan enable pin of an unchanged
# flop far from every changed cell, so every signal net is routed again. The routed
# database is kept as 5_2_route_pre_eco.odb, which only a new run of the
# routing stage removes, and the result takes the stage's name, so that
# fill and finish continue from it.
PARTITION_ECO_SCRIPTS := flow/eq_partition/eco_slew.tcl $(addprefix flow/urbanax_eq/,eco_util.tcl eco_extract.tcl eco_reroute.tcl)
PARTITION_ECO_RUN      = $(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) RUN_SCRIPT=$(abspath $(1)) \
                         RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(2) run

.PHONY: eco-partition partition-eco-steps

eco-partition: route-partition
	$(STAMP_RUN) $(STAMP_DIR)/eq_partition/eco.json --stage eq_partition/eco --config flow/eq_partition/config.mk \
	  $(addprefix --file ,$(PARTITION_ECO_SCRIPTS)) --value FLOW_THREADS=$(FLOW_THREADS) \
	  --after $(STAMP_DIR)/eq_partition/route.json --result $(PARTITION_RESULTS)/5_2_route_eco.odb \
	  $(foreach removed,5_2_route_eco* $(STAMP_CLEAR_FINISH) $(PARTITION_VIEW_FILES),--clear '$(PARTITION_RESULTS)/$(removed)') \
	  -- $(MAKE) --no-print-directory partition-eco-steps

partition-eco-steps:
	if [ ! -f $(PARTITION_RESULTS)/5_2_route_pre_eco.odb ]; then \
	  cp $(PARTITION_RESULTS)/5_2_route.odb $(PARTITION_RESULTS)/5_2_route_pre_eco.odb; \
	fi
	$(call PARTITION_ECO_RUN,flow/urbanax_eq/eco_extract.tcl,ECO_INPUT=$(PARTITION_RESULTS)/5_2_route_pre_eco.odb \
	  ECO_SPEF=$(PARTITION_RESULTS)/5_2_route_eco_input.spef)
	$(call PARTITION_ECO_RUN,flow/eq_partition/eco_slew.tcl,ECO_INPUT=$(PARTITION_RESULTS)/5_2_route_pre_eco.odb \
	  ECO_SPEF=$(PARTITION_RESULTS)/5_2_route_eco_input.spef ECO_OUTPUT=$(PARTITION_RESULTS)/5_2_route_eco_repair.odb)
	$(call PARTITION_ECO_RUN,flow/urbanax_eq/eco_reroute.tcl,ECO_INPUT=$(PARTITION_RESULTS)/5_2_route_eco_repair.odb \
	  ECO_OUTPUT=$(PARTITION_RESULTS)/5_2_route_eco.odb ECO_KEEP_WIRES=0 \
	  ECO_NET_LISTS=$(PARTITION_RESULTS)/5_2_route_eco_repair.nets)
	cp $(PARTITION_RESULTS)/5_2_route_eco.odb $(PARTITION_RESULTS)/5_2_route.odb

# Fill follows the ECO. The GDS is merged in a stage of its own, so that a
# level's recorded sign-off keeps its GDS while the stages before it stand.
final-partition: eco-partition
	$(call flow_stage,eq_partition,finish,route final,eq_partition/eco,6_final.odb 6_final.v 6_final.sdc 6_final.def,$(STAMP_CLEAR_FINISH) $(PARTITION_VIEW_FILES),do-5_3_fillcell do-5_route do-5_route.sdc do-finish)
	$(call flow_stage,eq_partition,gds,final,eq_partition/finish,6_final.gds,$(STAMP_CLEAR_GDS),-o $(PARTITION_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.gds)

abstract-partition: $(if $(filter 6_final,$(PARTITION_VIEW_STAGE)),final-partition,place-partition)
	$(STAMP_RUN) $(STAMP_DIR)/eq_partition/views.json --stage eq_partition/views \
	  --config flow/eq_partition/config.mk --file flow/eq_partition/abstract.tcl \
	  --value PARTITION_VIEW_STAGE=$(PARTITION_VIEW_STAGE) --value 'PARTITION_CORNERS=$(PARTITION_CORNERS)' \
	  --after $(STAMP_DIR)/eq_partition/$(if $(filter 6_final,$(PARTITION_VIEW_STAGE)),finish,place).json \
	  --data $(PARTITION_RESULTS)/$(PARTITION_VIEW_STAGE).odb \
	  $(foreach view,$(PARTITION_VIEWS),--result $(view) --clear $(view)) \
	  -- $(MAKE) --no-print-directory views-partition

# Writes the views from PARTITION_VIEW_STAGE as it stands, so that the top
# level can start from an earlier stage while the partition is routed.
views-partition:
	for corner in $(PARTITION_CORNERS); do \
	  $(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) CORNERS=$$corner \
	    ABSTRACT_SOURCE=$(PARTITION_VIEW_STAGE) RUN_SCRIPT=$(abspath flow/eq_partition/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# Trials of the partition's clock tree on its placed database (doc/plan.rst,
# Clock plan).
tree-trial-partition: place-partition
	TRIAL_BUILD=$(abspath build/tree_trial) flow/tree_trial/run.sh

# Tree trial of the top on its placed database: the planned levels, the
# leaves and the balancing on global routes, with the budget table of both
# modes at SS (doc/plan.rst, Clock plan).
tree-trial-top: place-top
	TRIAL_BUILD=$(abspath build/tree_trial_top) flow/tree_trial/run_top.sh

# TOP LEVEL
# Synthesis stops at the netlist, since the database is written with the
# partition's views, which the floorplan stage waits for.
synth-top:
	$(call flow_stage,urbanax_eq,synth,first synth,,1_2_yosys.v 1_2_yosys.sdc,$(STAMP_CLEAR_SYNTH),do-yosys-canonicalize do-yosys)

floorplan-top: synth-top abstract-partition
	$(call flow_stage,urbanax_eq,floorplan,synth floorplan,urbanax_eq/synth eq_partition/views,2_floorplan.odb 2_floorplan.sdc,1_synth.* $(STAMP_CLEAR_FLOORPLAN),do-1_synth do-floorplan)

global-place-top: floorplan-top
	$(call flow_stage,urbanax_eq,global_place,place,urbanax_eq/floorplan,3_3_place_gp.odb,$(STAMP_CLEAR_GLOBAL_PLACE),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-top: global-place-top
	$(call flow_stage,urbanax_eq,place,place,urbanax_eq/global_place,3_place.odb 3_place.sdc,$(STAMP_CLEAR_PLACE),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts-top: place-top
	$(call flow_stage,urbanax_eq,cts,cts,urbanax_eq/place,4_cts.odb 4_cts.sdc,$(STAMP_CLEAR_CTS),do-cts)

grt-top: cts-top
	$(call flow_stage,urbanax_eq,grt,grt,urbanax_eq/cts,5_1_grt.odb 5_1_grt.sdc,$(STAMP_CLEAR_GRT),do-5_1_grt)

# REPAIR ON THE GLOBAL ROUTES
# Slew, setup and hold are repaired before detailed routing, so that the
# rounds after routing have less to do: first the routing stage's former
# repair of slew and setup (grt_setup.tcl), then the steps of an ECO round
# (TOP_ECO2_STEPS: setup with long wires split, hold in shift between the
# trees and at the ports, hold at the fast and at the typical corner, setup
# once more), each on the estimate of the global routes of the step before
# (eco_extract.tcl), with the nets that a step changes routed again
# globally in its own session. The balanced global routes are kept as
# 5_1_grt_balanced.odb, which only a new run of global routing removes, and
# the result takes the global routing's name, so that the routing stage
# reads it.
TOP_GRT_REPAIR_SCRIPTS := $(addprefix flow/urbanax_eq/,route_env.tcl grt_setup.tcl eco_util.tcl eco_extract.tcl eco_timing.tcl)

grt-repair-top: grt-top
	$(call top_eco_stage,grt_repair,grt,$(TOP_GRT_REPAIR_SCRIPTS),5_1_grt_repair.done,5_1_grt_repair.done 5_1_grt_eco_*,,5_1_grt_repair.done)

$(TOP_RESULTS)/5_1_grt_repair.done: $(TOP_RESULTS)/5_1_grt.odb $(TOP_GRT_REPAIR_SCRIPTS) $(TOP_CONFIG) constraints/urbanax_eq.sdc
	if [ ! -f $(TOP_RESULTS)/5_1_grt_balanced.odb ]; then \
	  cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_balanced.odb; \
	fi
	$(call TOP_ECO_RUN,grt_setup.tcl,ECO_INPUT=$(TOP_RESULTS)/5_1_grt_balanced.odb ECO_OUTPUT=$(TOP_RESULTS)/5_1_grt_eco_design.odb)
	$(call eco_steps,$(TOP_RESULTS)/5_1_grt_eco_design.odb,$(TOP_RESULTS)/5_1_grt_eco,ECO_PARASITICS=global_routing ECO_SPLIT_WIRE_PS=60,ECO_PARASITICS=global_routing CORNERS=slow)
	cp $(TOP_RESULTS)/5_1_grt_eco_check.odb $(TOP_RESULTS)/5_1_grt.odb
	touch $@

# Fill follows the ECO rounds, in the finish stage.
route-top: grt-repair-top
	$(call flow_stage,urbanax_eq,route,route,urbanax_eq/grt_repair,5_2_route.odb,$(STAMP_CLEAR_ROUTE),do-5_2_route)

# ECO ON THE ROUTED TOP
# The routing stage repairs hold in function on its extracted routes
# (route_eco.tcl). Two sessions follow on its database: hold in shift, then
# the clock fixes and slew, setup and hold in function, with every changed
# net routed again. The routed database is kept as 5_2_route_pre_eco.odb,
# which only a new run of the routing stage removes, and the ECO's result
# takes the stage's name, so that finish continues from it.
TOP_ECO_SCRIPTS := $(addprefix flow/urbanax_eq/,eco_util.tcl eco_shift.tcl eco_clock.tcl eco_route.tcl)
TOP_ECO_RUN      = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) RUN_SCRIPT=$(abspath flow/urbanax_eq/$(1)) \
                   RUN_LOG_NAME_STEM=$(basename $(1)) $(2) run

# Each round is a stage with a stamp of its own (flow/stamps.mk). The stage
# removes the round's marker and later results, and makes the marker with
# the round before taken as old (-o), so that make does not go back to it.
# The stamps do not see a change to the rules below, so a changed rule needs
# its round's stamp removed.
top_eco_stage = $(STAMP_RUN) $(STAMP_DIR)/urbanax_eq/$(1).json --stage urbanax_eq/$(1) \
                --config flow/urbanax_eq/config.mk $(addprefix --file ,$(3)) \
                --value FLOW_THREADS=$(FLOW_THREADS) --value 'TOP_ECO2_STEPS=$(TOP_ECO2_STEPS)' \
                --after $(STAMP_DIR)/urbanax_eq/$(2).json $(foreach result,$(4),--result $(TOP_RESULTS)/$(result)) \
                $(foreach removed,$(5) $(STAMP_CLEAR_FINISH),--clear '$(TOP_RESULTS)/$(removed)') \
                -- $(MAKE) --no-print-directory $(addprefix -o $(TOP_RESULTS)/,$(6)) $(TOP_RESULTS)/$(7)

eco-top: route-top
	$(call top_eco_stage,eco1,route,$(TOP_ECO_SCRIPTS),5_4_eco.done 5_2_route_eco1.odb,5_4_eco.done 5_2_route_eco[1-3].odb 5_4_eco_* 5_[6-8]_eco_* 5_[6-8]_eco.critical,,5_4_eco.done)
	$(call top_eco_stage,eco2,eco1,$(TOP_ECO2_SCRIPTS),5_5_eco.done 5_2_route_eco2.odb,5_5_eco.done 5_2_route_eco[2-3].odb 5_[6-8]_eco_* 5_[6-8]_eco.critical,5_4_eco.done,5_5_eco.done)
	$(call top_eco_stage,eco3,eco2,$(TOP_ECO2_SCRIPTS),5_7_eco.done 5_2_route_eco3.odb,5_7_eco.done 5_2_route_eco3.odb 5_[7-8]_eco_* 5_7_eco.critical,5_5_eco.done,5_7_eco.done)
	$(call top_eco_stage,eco4,eco3,flow/urbanax_eq/eco_port_skew.tcl $(TOP_ECO2_SCRIPTS),5_8_eco.done,5_8_eco.done 5_2_route_eco4.odb 5_8_eco_* 5_8_eco.critical*,5_7_eco.done,5_8_eco.done)
	$(call top_eco_stage,eco5,eco4,$(TOP_ECO2_SCRIPTS),5_9_eco.done,5_9_eco.done 5_2_route_eco5.odb 5_9_eco_* 5_9_eco.critical*,5_8_eco.done,5_9_eco.done)

$(TOP_RESULTS)/5_4_eco.done: $(TOP_RESULTS)/5_2_route.odb $(TOP_ECO_SCRIPTS) $(TOP_CONFIG) constraints/urbanax_eq.sdc
	if [ ! -f $(TOP_RESULTS)/5_2_route_pre_eco.odb ]; then \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb; \
	fi
	$(call TOP_ECO_RUN,eco_shift.tcl,ECO_INPUT=$(TOP_RESULTS)/5_2_route_pre_eco.odb)
	$(call TOP_ECO_RUN,eco_route.tcl,ECO_OUTPUT=$(TOP_RESULTS)/5_4_eco_route.odb)
	cp $(TOP_RESULTS)/5_4_eco_route.odb $(TOP_RESULTS)/5_2_route_eco1.odb
	mv $(TOP_RESULTS)/5_4_eco_route.odb $(TOP_RESULTS)/5_2_route.odb
	touch $@

# SECOND ECO ROUND
# One session a corner, because with several corners loaded lite_clk takes
# the slow corner's latency at each. Setup and slew at the slow corner, with
# the hold cells that routing made setup-critical taken out, then hold in
# shift, at the fast and at the typical corner with the slow corner's
# critical nets held, and setup once more. Each step reads parasitics
# extracted in a session of its own, so that the wires of the unchanged nets
# stay as the router wrote them, and only the changed nets are routed again.
# Both rounds' results take the routing stage's name, so that finish
# continues from them, and the first round's is kept as 5_2_route_eco1.odb.
TOP_ECO2_SCRIPTS := $(addprefix flow/urbanax_eq/,eco_util.tcl eco_extract.tcl eco_timing.tcl eco_reroute.tcl eco_reroute_guides.tcl)
TOP_ECO2_STEPS   := setup,slow,1 shift,slow+fast,0 hold,fast,0 hold,typ,0 setup,slow,0
TOP_ECO2_NAMES   := setup shift hold_fast hold_typ check

# The steps of TOP_ECO2_STEPS from database $(1), with files named
# $(2)_STEP, variables $(3) in each step and $(4) in each step's parasitics
# session
define eco_steps
	input=$(1); \
	set -- $(TOP_ECO2_NAMES); \
	for step in $(TOP_ECO2_STEPS); do \
	  IFS=, read name corners remove <<< "$$step"; \
	  $(call TOP_ECO_RUN,eco_extract.tcl,ECO_INPUT=$$input ECO_SPEF=$(2)_$${1}_input.spef \
	    RUN_LOG_NAME_STEM=$(notdir $(2))_extract_$$1 $(4)) || exit 1; \
	  $(call TOP_ECO_RUN,eco_timing.tcl,ECO_STEP=$$name CORNERS="$${corners/+/ }" ECO_REMOVE_HOLD_CELLS=$$remove \
	    ECO_INPUT=$$input ECO_SPEF=$(2)_$${1}_input.spef ECO_OUTPUT=$(2)_$$1.odb \
	    ECO_CRITICAL=$(2).critical RUN_LOG_NAME_STEM=$(notdir $(2))_$$1 $(3)) || exit 1; \
	  input=$(2)_$$1.odb; \
	  shift; \
	done
endef

# A round of TOP_ECO2_STEPS from database $(1), with files named $(2)_STEP,
# variables $(3) in each step, and the changed nets of earlier sessions
# listed in files $(4)
define eco_round
	$(call eco_steps,$(1),$(2),$(3))
	$(call TOP_ECO_RUN,eco_reroute_guides.tcl,ECO_INPUT=$(2)_check.odb ECO_OUTPUT=$(2)_route.odb ECO_KEEP_WIRES=1 \
	  ECO_NET_LISTS="$(4) $(foreach name,$(TOP_ECO2_NAMES),$(2)_$(name).nets)")
endef

$(TOP_RESULTS)/5_5_eco.done: $(TOP_RESULTS)/5_4_eco.done $(TOP_ECO2_SCRIPTS) $(TOP_CONFIG) constraints/urbanax_eq.sdc
	$(call eco_round,$(TOP_RESULTS)/5_2_route_eco1.odb,$(TOP_RESULTS)/5_6_eco,)
	cp $(TOP_RESULTS)/5_6_eco_route.odb $(TOP_RESULTS)/5_2_route_eco2.odb
	mv $(TOP_RESULTS)/5_6_eco_route.odb $(TOP_RESULTS)/5_2_route.odb
	touch $(TOP_RESULTS)/5_4_eco.done $@

# THIRD ECO ROUND
# The same steps on the second round's routed result, where two wires that
# repair_design had judged from placement were routed 174 and 247 ps long.
# Its setup steps put repeaters on wires of more than 60 ps on paths short
# of setup.
$(TOP_RESULTS)/5_7_eco.done: $(TOP_RESULTS)/5_5_eco.done $(TOP_ECO2_SCRIPTS) $(TOP_CONFIG) constraints/urbanax_eq.sdc
	$(call eco_round,$(TOP_RESULTS)/5_2_route_eco2.odb,$(TOP_RESULTS)/5_7_eco,ECO_SPLIT_WIRE_PS=60)
	cp $(TOP_RESULTS)/5_7_eco_route.odb $(TOP_RESULTS)/5_2_route_eco3.odb
	mv $(TOP_RESULTS)/5_7_eco_route.odb $(TOP_RESULTS)/5_2_route.odb
	touch $(TOP_RESULTS)/5_4_eco.done $(TOP_RESULTS)/5_5_eco.done $@

# FOURTH ECO ROUND
# The third round's routed result missed sign-off in run 14 on two setup
# endpoints (-140.2 ps at SS, a routed wire of 287.7 ps behind a repeater
# that the round put halfway), 53 pins of slew in the soft-bit collector,
# and the port skew of the lite reset synchronizer (118.4 ps against
# 111.1). Port skew first (eco_port_skew.tcl), then the second round's steps
# on its result, and its nets are routed with theirs.
$(TOP_RESULTS)/5_8_eco.done: $(TOP_RESULTS)/5_7_eco.done flow/urbanax_eq/eco_port_skew.tcl $(TOP_ECO2_SCRIPTS) $(TOP_CONFIG) constraints/urbanax_eq.sdc
	$(call TOP_ECO_RUN,eco_extract.tcl,ECO_INPUT=$(TOP_RESULTS)/5_2_route_eco3.odb \
	  ECO_SPEF=$(TOP_RESULTS)/5_8_eco_skew_input.spef RUN_LOG_NAME_STEM=5_8_eco_extract_skew)
	$(call TOP_ECO_RUN,eco_port_skew.tcl,CORNERS=slow ECO_INPUT=$(TOP_RESULTS)/5_2_route_eco3.odb \
	  ECO_SPEF=$(TOP_RESULTS)/5_8_eco_skew_input.spef ECO_OUTPUT=$(TOP_RESULTS)/5_8_eco_skew.odb \
	  RUN_LOG_NAME_STEM=5_8_eco_skew)
	$(call eco_round,$(TOP_RESULTS)/5_8_eco_skew.odb,$(TOP_RESULTS)/5_8_eco,ECO_SPLIT_WIRE_PS=60,$(TOP_RESULTS)/5_8_eco_skew.nets)
	cp $(TOP_RESULTS)/5_8_eco_route.odb $(TOP_RESULTS)/5_2_route_eco4.odb
	mv $(TOP_RESULTS)/5_8_eco_route.odb $(TOP_RESULTS)/5_2_route.odb
	touch $(TOP_RESULTS)/5_4_eco.done $(TOP_RESULTS)/5_5_eco.done $(TOP_RESULTS)/5_7_eco.done $@

# FIFTH ECO ROUND
# In run 15 the fourth round's own last step read +16.4 ps of setup at SS,
# and once its nets were routed again sign-off read -3.5 ps (soft_ready to
# soft_data[6]) and three slew misses up to 0.381 ns (a ring read net behind
# a BUFx24 and two ring_half_data nets driven over about 80 um by OA21x2
# cells), which the fourth round had not seen. The second round's steps
# once more on its routed result, with 40 ps of setup margin where routing
# took about 20 ps from the round's own figure. A build whose fourth round
# ran before that round kept its result takes the routing stage's database,
# which is then the fourth round's.
$(TOP_RESULTS)/5_9_eco.done: $(TOP_RESULTS)/5_8_eco.done $(TOP_ECO2_SCRIPTS) $(TOP_CONFIG) constraints/urbanax_eq.sdc
	if [ ! -f $(TOP_RESULTS)/5_2_route_eco4.odb ]; then \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco4.odb; \
	fi
	$(call eco_round,$(TOP_RESULTS)/5_2_route_eco4.odb,$(TOP_RESULTS)/5_9_eco,ECO_SPLIT_WIRE_PS=60 ECO2_SETUP_MARGIN_PS=40)
	cp $(TOP_RESULTS)/5_9_eco_route.odb $(TOP_RESULTS)/5_2_route_eco5.odb
	mv $(TOP_RESULTS)/5_9_eco_route.odb $(TOP_RESULTS)/5_2_route.odb
	touch $(TOP_RESULTS)/5_4_eco.done $(TOP_RESULTS)/5_5_eco.done $(TOP_RESULTS)/5_7_eco.done $(TOP_RESULTS)/5_8_eco.done $@

final-top: eco-top
	$(call flow_stage,urbanax_eq,finish,route final,urbanax_eq/eco5,6_final.odb 6_final.v 6_final.sdc 6_final.def,$(STAMP_CLEAR_FINISH),do-5_3_fillcell do-5_route do-5_route.sdc do-finish)
	$(call flow_stage,urbanax_eq,gds,final,urbanax_eq/finish eq_partition/gds,6_final.gds,$(STAMP_CLEAR_GDS),-o $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds)

# The feed points under the pads follow the outline, so the [power] table of
# signoff/urbanax_eq.toml is printed again whenever the outline changes.
power-sources:
	ODB=$(TOP_RESULTS)/2_floorplan.odb openroad -exit -no_splash flow/urbanax_eq/power_sources.tcl

# CHECKS
check-floorplan: check-floorplan-partition check-floorplan-top

check-floorplan-partition:
	python3 scripts/check_floorplan.py eq_partition --dont-use "$(FLOW_DONT_USE)"

check-floorplan-top:
	python3 scripts/check_floorplan.py urbanax_eq --dont-use "$(FLOW_DONT_USE)"

# The top level is judged on its placed database where one has been built,
# else on its synthesized netlist.
TOP_EARLY_INPUT = $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(TOP_RESULTS)/1_2_yosys.v)

early: early-partition early-top

# CI gives the partition's global placement instead.
PARTITION_EARLY_INPUT ?= $(PARTITION_RESULTS)/3_place.odb

early-partition:
	signoff run signoff/eq_partition.toml --early $(PARTITION_EARLY_INPUT)

early-top: synth-top
	signoff run signoff/urbanax_eq.toml --early $(TOP_EARLY_INPUT)
