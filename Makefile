SHELL := /bin/bash
SIGNOFF_JOBS ?= 8
# Further arguments of both levels' signoff runs, such as --record
SIGNOFF_ARGS ?=

.PHONY: all ci test bench cases model lock signoff clean
.PHONY: signoff-partition signoff-top scan-shift-partition scan-shift-top xcheck idle-power

all: place-top

include flow/flow.mk
include flow/stamps.mk
include flow/signoff_scripts.mk
include flow/handoff.mk

# FUNCTION
cases:
	cd model && python3 make_cases.py --out ../tests/cases/bursts
	python3 tests/make_corners.py --out tests/cases/corners
	python3 tests/make_interferer.py --out tests/cases/interferer

model:
	cd model && python3 whitening_gain.py --bursts 30 --snr 4 12 20 30 40 45

bench:
	tb/run_bench.sh

lock:
	signoff lock

test:
	signoff run signoff/urbanax_eq.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test

# SIGN-OFF
# Both levels' whole sign-off runs and the project's own checks. Every part
# runs even when an earlier one fails, and the target fails if any did. A
# part whose inputs are unchanged since its last run gives that run's
# verdict again without running (flow/stamps.mk).
# The checks of the second group read what the first group writes (the
# sign-off runs' parasitics and both levels' final databases), so they start
# once the first group has ended, whatever it gave; `make -j2 signoff` runs
# the parts of each group side by side.
SIGNOFF_RUNS    = signoff-partition signoff-top scan-shift-partition scan-shift-top \
                  xcheck idle-power
SIGNOFF_READERS = flat-timing clock-report slvt-share utilization

signoff:
	@status=0; \
	$(MAKE) -k $(SIGNOFF_RUNS) || status=1; \
	$(MAKE) -k $(SIGNOFF_READERS) || status=1; \
	exit $$status

SIGNOFF_INPUTS = --file signoff/$(1).toml --file signoff/pending --version-of 'signoff --version' \
                 --result build/signoff/$(1)/report.json
SCAN_INPUTS    = --file scripts/scan_shift.sh --value 'SCAN_CHAINS=$(SCAN_CHAINS)'

signoff-partition: final-partition
	$(call check_stage,signoff-partition,$(call SIGNOFF_INPUTS,eq_partition) --after $(STAMP_DIR)/eq_partition/gds.json) \
	  signoff run signoff/eq_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/eq_partition

signoff-top: final-top
	$(call check_stage,signoff-top,$(call SIGNOFF_INPUTS,urbanax_eq) --after $(STAMP_DIR)/urbanax_eq/gds.json) \
	  signoff run signoff/urbanax_eq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/urbanax_eq

scan-shift-partition: final-partition
	$(call check_stage,scan-shift-partition,$(SCAN_INPUTS) --after $(STAMP_DIR)/eq_partition/finish.json) \
	  env SCAN_BUILD=build/scan/eq_partition scripts/scan_shift.sh eq_partition

scan-shift-top: final-top
	$(call check_stage,scan-shift-top,$(SCAN_INPUTS) --after $(STAMP_DIR)/urbanax_eq/finish.json \
	  --after $(STAMP_DIR)/eq_partition/finish.json) env SCAN_BUILD=build/scan/urbanax_eq scripts/scan_shift.sh urbanax_eq

xcheck:
	$(call check_stage,xcheck,--file scripts/xcheck.sh --file design.json --file tb/xcheck_tb.sv --file tb/models \
	  --value 'RTL_FILES=$(RTL_FILES)') scripts/xcheck.sh

idle-power: final-top
	$(call check_stage,idle-power,--file scripts/idle_power.sh --value 'POWER_REUSE_TRACE=$(POWER_REUSE_TRACE)' \
	  --after $(STAMP_DIR)/urbanax_eq/finish.json --after $(STAMP_DIR)/eq_partition/finish.json \
	  --after $(STAMP_DIR)/eq_partition/views.json) env POWER_BUILD=build/power/6_final scripts/idle_power.sh 6_final

# CI
# Four groups run side by side: the bench, the signoff test, the partition's
# placement and the top's synthesis. The partition is judged early on its
# global placement, and gives the top its views from there, while detailed
# placement goes on. The floorplan check waits for the legal placement,
# because global placement still leaves cells in the macro keep-outs.
CI_JOBS         ?= 4
CI_GLOBAL_PLACE := 3_3_place_gp

.PHONY: ci-global-place-partition ci-place-partition ci-check-floorplan ci-early-partition
.PHONY: ci-views-partition ci-synth-top ci-early-top

ci:
	$(MAKE) -k -j $(CI_JOBS) bench test ci-check-floorplan ci-early-partition ci-early-top

# ORFS gives yosys's netlist and SDC as two targets of one rule, so every flow
# call runs with one job, or make would start synthesis twice.
ci-global-place-partition:
	$(MAKE) -j1 global-place-partition

ci-place-partition: ci-global-place-partition
	$(MAKE) -j1 place-partition

ci-check-floorplan: ci-place-partition
	$(MAKE) check-floorplan-partition

ci-early-partition: ci-global-place-partition
	$(MAKE) early-partition PARTITION_EARLY_INPUT=$(PARTITION_RESULTS)/$(CI_GLOBAL_PLACE).odb

ci-views-partition: ci-global-place-partition
	$(MAKE) -j1 views-partition PARTITION_VIEW_STAGE=$(CI_GLOBAL_PLACE)

ci-synth-top:
	$(MAKE) -j1 synth-top

ci-early-top: ci-views-partition ci-synth-top
	$(MAKE) -j1 early-top TOP_EARLY_INPUT=$(TOP_RESULTS)/1_2_yosys.v

clean:
	rm -rf build/flow build/bench build/signoff
