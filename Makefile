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
ci: test place-partition check-floorplan early

clean:
	rm -rf build/flow build/bench build/signoff
