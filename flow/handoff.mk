# HAND-OFF VIEWS
# Built from the final databases of both levels. The results folders can point
# at an earlier routed run.
HANDOFF_OUT               ?= build/handoff
HANDOFF_TOP_RESULTS       ?= $(TOP_RESULTS)
HANDOFF_PARTITION_RESULTS ?= $(PARTITION_RESULTS)
HANDOFF_THREADS           ?= 4

HANDOFF         := $(abspath $(HANDOFF_OUT))
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_LEVELS  := urbanax_eq eq_partition

HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(HANDOFF)/flow \
               NUM_CORES=$(HANDOFF_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) \
               RESULTS_DIR=$(abspath $(HANDOFF_TOP_RESULTS)) PARTITION_VIEWS=$(abspath $(HANDOFF_PARTITION_RESULTS))

HANDOFF_GDS      := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/gds/$(level).gds)
HANDOFF_NETLISTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/verilog/$(level).v)
HANDOFF_TOP_SPEFS       := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/urbanax_eq_$(corner).spef)
HANDOFF_PARTITION_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/eq_partition_$(corner).spef)
HANDOFF_PARTITION_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/eq_partition_$(corner).lib)
HANDOFF_TOP_LIBS        := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/urbanax_eq_$(corner).lib)
HANDOFF_TOP_SDCS        := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/urbanax_eq_$(mode).sdc)
HANDOFF_PARTITION_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/eq_partition_$(mode).sdc)

HANDOFF_COPIES := $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_TOP_SPEFS) $(HANDOFF_PARTITION_SPEFS)
HANDOFF_PARTITION_VIEWS := $(HANDOFF)/lef/eq_partition.lef $(HANDOFF_PARTITION_LIBS)

.PHONY: handoff

handoff: $(HANDOFF_COPIES) $(HANDOFF_PARTITION_VIEWS) $(HANDOFF)/lef/urbanax_eq.lef $(HANDOFF_TOP_LIBS) \
         $(HANDOFF_TOP_SDCS) $(HANDOFF_PARTITION_SDCS)

# COPIES FROM THE FLOW
$(HANDOFF)/gds/urbanax_eq.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
$(HANDOFF)/gds/eq_partition.gds: $(HANDOFF_PARTITION_RESULTS)/6_final.gds
$(HANDOFF)/verilog/urbanax_eq.v: $(HANDOFF_TOP_RESULTS)/6_final.v
$(HANDOFF)/verilog/eq_partition.v: $(HANDOFF_PARTITION_RESULTS)/6_final.v
$(HANDOFF_TOP_SPEFS): $(HANDOFF_TOP_RESULTS)/6_final.spef
$(HANDOFF_PARTITION_SPEFS): $(HANDOFF_PARTITION_RESULTS)/6_final.spef

$(HANDOFF_COPIES):
	mkdir -p $(@D)
	cp $< $@

# PARTITION VIEWS
# The LEF and Liberty that the top was built with. A view older than the
# routed partition was written from an earlier stage, so it is refused.
$(HANDOFF)/lef/eq_partition.lef: $(HANDOFF_PARTITION_RESULTS)/eq_partition.lef $(HANDOFF_PARTITION_RESULTS)/6_final.odb
$(HANDOFF_PARTITION_LIBS): $(HANDOFF)/lib/eq_partition_%.lib: $(HANDOFF_PARTITION_RESULTS)/eq_partition_%.lib \
                           $(HANDOFF_PARTITION_RESULTS)/6_final.odb

$(HANDOFF_PARTITION_VIEWS):
	@if [[ $< -ot $(HANDOFF_PARTITION_RESULTS)/6_final.odb ]]; then \
	  echo "handoff: $< is older than the partition's 6_final.odb (make abstract-partition)"; exit 1; \
	fi
	mkdir -p $(@D)
	cp $< $@

# TOP LEVEL ABSTRACT AND TIMING MODELS
# A fresh checkout makes the scripts newer than the views, so make calls
# these recipes again, and the stamps keep them from running while the
# content of their inputs stays the same (flow/stamps.mk).
HANDOFF_STAMP = $(STAMP_RUN) $(STAMP_DIR)/handoff/$(notdir $@).json --stage handoff/$(notdir $@) \
                --config flow/urbanax_eq/config.mk --value HANDOFF_THREADS=$(HANDOFF_THREADS) --result $@

$(HANDOFF)/lef/urbanax_eq.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb flow/handoff_lef.tcl
	mkdir -p $(@D)
	$(HANDOFF_STAMP) --file flow/handoff_lef.tcl --data $(HANDOFF_TOP_RESULTS)/6_final.odb \
	  -- $(HANDOFF_ORFS) HANDOFF_LEF=$@ RUN_SCRIPT=$(abspath flow/handoff_lef.tcl) \
	  RUN_LOG_NAME_STEM=handoff_lef run || { rm -f $@; exit 1; }
	test -s $@

# One session a corner, as for the partition's views.
$(HANDOFF_TOP_LIBS): $(HANDOFF)/lib/urbanax_eq_%.lib: $(HANDOFF_TOP_RESULTS)/6_final.odb \
                     $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_PARTITION_RESULTS)/eq_partition_%.lib \
                     constraints/urbanax_eq.sdc flow/handoff_lib.tcl
	mkdir -p $(@D)
	$(HANDOFF_STAMP) --file flow/handoff_lib.tcl --file constraints/urbanax_eq.sdc --value CORNERS=$* \
	  $(addprefix --data ,$(filter-out %.sdc %.tcl,$^)) \
	  -- $(HANDOFF_ORFS) CORNERS=$* HANDOFF_LIB=$@ RUN_SCRIPT=$(abspath flow/handoff_lib.tcl) \
	  RUN_LOG_NAME_STEM=handoff_lib_$* run || { rm -f $@; exit 1; }
	test -s $@

# CONSTRAINTS BY MODE
# The SDC takes its mode from SIGNOFF_MODE, so each file sets it first, as
# sign-off does.
$(HANDOFF_TOP_SDCS): $(HANDOFF)/sdc/urbanax_eq_%.sdc: constraints/urbanax_eq.sdc
	mkdir -p $(@D)
	{ echo "set ::env(SIGNOFF_MODE) $*"; cat $<; } > $@

$(HANDOFF_PARTITION_SDCS): $(HANDOFF)/sdc/eq_partition_%.sdc: constraints/eq_partition.sdc
	mkdir -p $(@D)
	{ echo "set ::env(SIGNOFF_MODE) $*"; cat $<; } > $@
