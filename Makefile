SHELL := /bin/bash
SIGNOFF_JOBS ?= 8

.PHONY: all ci test bench cases model lock signoff clean

all: place-top

include flow/flow.mk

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
	signoff run signoff/urbanax_eq.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/test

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
