SHELL := /bin/bash
SIGNOFF_JOBS ?= 8

.PHONY: all ci test bench cases model lock signoff clean
.PHONY: signoff-partition signoff-top scan-shift-partition scan-shift-top xcheck idle-power

all: place-top

include flow/flow.mk
include flow/signoff_scripts.mk
include flow/handoff.mk

# FUNCTION
cases:
	cd model && python3 make_cases.py --out ../tests/cases/bursts

model:
	cd model && python3 whitening_gain.py --bursts 30 --snr 4

bench:
	tb/run_bench.sh

lock:
	signoff lock

test:
	signoff run signoff/urbanax_eq.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/test

# SIGN-OFF
# Both levels' whole sign-off runs and the project's own checks. Every part
# runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_PARTS = signoff-partition signoff-top scan-shift-partition scan-shift-top \
                xcheck idle-power flat-timing clock-report slvt-share utilization

signoff:
	$(MAKE) -k $(SIGNOFF_PARTS)

signoff-partition: final-partition
	signoff run signoff/eq_partition.toml -j $(SIGNOFF_JOBS) --out build/signoff/eq_partition

signoff-top: final-top
	signoff run signoff/urbanax_eq.toml -j $(SIGNOFF_JOBS) --out build/signoff/urbanax_eq

scan-shift-partition: final-partition
	SCAN_BUILD=build/scan/eq_partition scripts/scan_shift.sh eq_partition

scan-shift-top: final-top
	SCAN_BUILD=build/scan/urbanax_eq scripts/scan_shift.sh urbanax_eq

xcheck:
	scripts/xcheck.sh

idle-power: final-top
	POWER_BUILD=build/power/6_final scripts/idle_power.sh 6_final

# CI
# The partition is placed and judged. The top is judged on its synthesized
# netlist, which needs the partition's timing views.
ci: bench test
	$(MAKE) place-partition
	$(MAKE) check-floorplan-partition
	$(MAKE) early-partition
	$(MAKE) abstract-partition PARTITION_VIEW_STAGE=3_place
	$(MAKE) early-top TOP_EARLY_INPUT=$(TOP_RESULTS)/1_2_yosys.v

clean:
	rm -rf build/flow build/bench build/signoff
