FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(abspath build/flow)
BM_UNITS  ?= 3

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Results repeat exactly only at one thread count, so it is pinned.
FLOW_THREADS := 8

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

.PHONY: synth-partition place-partition cts-partition final-partition abstract-partition views-partition tree-trial-partition
.PHONY: synth-top place-top cts-top route-top eco-top final-top power-sources
.PHONY: check-floorplan check-floorplan-partition check-floorplan-top early early-partition early-top

# PARTITION
synth-partition:
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) synth

place-partition: synth-partition
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) place

cts-partition: place-partition
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) cts

# ORFS merges the GDS again on every call of finish, since its KLayout check
# is a phony prerequisite, and each merge writes a file with a new hash. The
# merge is called only where the final DEF is newer than the GDS, so that a
# level's recorded sign-off keeps its GDS.
define orfs_finish
	$(ORFS) DESIGN_CONFIG=$(1) $(2)/6_final.v $(2)/6_final.sdc
	if [ ! -f $(2)/6_final.gds ] || [ $(2)/6_final.def -nt $(2)/6_final.gds ]; then \
	  $(ORFS) DESIGN_CONFIG=$(1) finish; \
	fi
endef

final-partition: cts-partition
	$(call orfs_finish,$(PARTITION_CONFIG),$(PARTITION_RESULTS))

abstract-partition: $(if $(filter 6_final,$(PARTITION_VIEW_STAGE)),final-partition,place-partition)
	$(MAKE) --no-print-directory $(PARTITION_VIEWS)

$(PARTITION_VIEWS) &: $(PARTITION_RESULTS)/$(PARTITION_VIEW_STAGE).odb flow/eq_partition/abstract.tcl constraints/eq_partition.sdc
	$(MAKE) --no-print-directory views-partition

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

# TOP LEVEL
synth-top:
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) $(TOP_RESULTS)/1_2_yosys.v

place-top: synth-top abstract-partition
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) place

cts-top: place-top
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) cts

route-top: cts-top
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) $(TOP_RESULTS)/5_2_route.odb

# ECO ON THE ROUTED TOP
# The routing stage repairs hold in function on its extracted routes
# (route_eco.tcl). Two sessions follow on its database: hold in shift, then
# the clock fixes and slew, setup and hold in function, with every changed
# net routed again. The routed database is kept as 5_2_route_pre_eco.odb and
# the ECO's result takes the stage's name, so that finish continues from it.
TOP_ECO_SCRIPTS := $(addprefix flow/urbanax_eq/,eco_util.tcl eco_shift.tcl eco_clock.tcl eco_route.tcl)
TOP_ECO_RUN      = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) RUN_SCRIPT=$(abspath flow/urbanax_eq/$(1)) \
                   RUN_LOG_NAME_STEM=$(basename $(1)) $(2) run

eco-top: route-top
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_4_eco.done
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_5_eco.done
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_7_eco.done
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_8_eco.done

$(TOP_RESULTS)/5_4_eco.done: $(TOP_RESULTS)/5_2_route.odb $(TOP_ECO_SCRIPTS) $(TOP_CONFIG) constraints/urbanax_eq.sdc
	if [ ! -f $(TOP_RESULTS)/5_2_route_pre_eco.odb ] || [ $(TOP_RESULTS)/5_2_route.odb -nt $@ ]; then \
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
TOP_ECO2_SCRIPTS := $(addprefix flow/urbanax_eq/,eco_util.tcl eco_extract.tcl eco_timing.tcl eco_reroute.tcl)
TOP_ECO2_STEPS   := setup,slow,1 shift,slow+fast,0 hold,fast,0 hold,typ,0 setup,slow,0
TOP_ECO2_NAMES   := setup shift hold_fast hold_typ check

# A round of TOP_ECO2_STEPS from database $(1), with files named $(2)_STEP
# and variables $(3) in each step
define eco_round
	input=$(1); \
	set -- $(TOP_ECO2_NAMES); \
	for step in $(TOP_ECO2_STEPS); do \
	  IFS=, read name corners remove <<< "$$step"; \
	  $(call TOP_ECO_RUN,eco_extract.tcl,ECO_INPUT=$$input ECO_SPEF=$(2)_$${1}_input.spef \
	    RUN_LOG_NAME_STEM=$(notdir $(2))_extract_$$1) || exit 1; \
	  $(call TOP_ECO_RUN,eco_timing.tcl,ECO_STEP=$$name CORNERS="$${corners/+/ }" ECO_REMOVE_HOLD_CELLS=$$remove \
	    ECO_INPUT=$$input ECO_SPEF=$(2)_$${1}_input.spef ECO_OUTPUT=$(2)_$$1.odb \
	    ECO_CRITICAL=$(2).critical RUN_LOG_NAME_STEM=$(notdir $(2))_$$1 $(3)) || exit 1; \
	  input=$(2)_$$1.odb; \
	  shift; \
	done
	$(call TOP_ECO_RUN,eco_reroute.tcl,ECO_INPUT=$(2)_check.odb ECO_OUTPUT=$(2)_route.odb ECO_KEEP_WIRES=1 \
	  ECO_NET_LISTS="$(foreach name,$(TOP_ECO2_NAMES),$(2)_$(name).nets)")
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
# New repeater chains on the soft-bit outputs that the third round left
# short of setup (eco_ports.tcl), in one session at the slow corner, and
# only their nets routed again.
$(TOP_RESULTS)/5_8_eco.done: $(TOP_RESULTS)/5_7_eco.done flow/urbanax_eq/eco_ports.tcl $(TOP_ECO2_SCRIPTS) $(TOP_CONFIG) constraints/urbanax_eq.sdc
	$(call TOP_ECO_RUN,eco_extract.tcl,ECO_INPUT=$(TOP_RESULTS)/5_2_route_eco3.odb \
	  ECO_SPEF=$(TOP_RESULTS)/5_8_eco_ports_input.spef RUN_LOG_NAME_STEM=5_8_eco_extract_ports)
	$(call TOP_ECO_RUN,eco_ports.tcl,CORNERS=slow ECO_INPUT=$(TOP_RESULTS)/5_2_route_eco3.odb \
	  ECO_SPEF=$(TOP_RESULTS)/5_8_eco_ports_input.spef ECO_OUTPUT=$(TOP_RESULTS)/5_8_eco_ports.odb \
	  RUN_LOG_NAME_STEM=5_8_eco_ports)
	$(call TOP_ECO_RUN,eco_reroute.tcl,ECO_INPUT=$(TOP_RESULTS)/5_8_eco_ports.odb \
	  ECO_OUTPUT=$(TOP_RESULTS)/5_8_eco_route.odb ECO_KEEP_WIRES=1 ECO_NET_LISTS=$(TOP_RESULTS)/5_8_eco_ports.nets)
	mv $(TOP_RESULTS)/5_8_eco_route.odb $(TOP_RESULTS)/5_2_route.odb
	touch $(TOP_RESULTS)/5_4_eco.done $(TOP_RESULTS)/5_5_eco.done $(TOP_RESULTS)/5_7_eco.done $@

final-top: eco-top
	$(call orfs_finish,$(TOP_CONFIG),$(TOP_RESULTS))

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
