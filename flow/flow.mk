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
.PHONY: synth-top place-top cts-top final-top power-sources
.PHONY: check-floorplan check-floorplan-partition check-floorplan-top early early-partition early-top

# PARTITION
synth-partition:
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) synth

place-partition: synth-partition
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) place

cts-partition: place-partition
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) cts

final-partition: cts-partition
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) finish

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

# The ECO on the detailed routes runs inside the routing stage
# (flow/urbanax_eq/route_eco.tcl).
final-top: cts-top
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) finish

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
