# Urbanax-EQ

Urbanax-EQ is a 16-carrier GSM uplink MLSE equalizer with interference-rejection combining, for a multi-RAT baseband SoC. It takes each carrier at two samples per symbol from two antennas, keeps the samples in eight ring SRAMs, and hands every complete burst to one of four identical equalizer partitions. A partition estimates a 5-tap channel and the 4x4 noise covariance from the midamble, whitens the burst, runs two 16-state trellises outward from the midamble and returns 116 soft bits. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts: a top level with the ring SRAMs and four copies of the hardened partition.

![Top level after placement](runs/05_top_placed.jpg)

The design is **not signed off**. Both levels are placed. Clock trees, routing, GDS and the whole sign-off run are the next phase.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| timeslot throughput (`timeslot_cycles`) | 43,200 core cycles | 30,494 | testbench `test=workload`, `BM_UNITS` = 3 |
| partition cells after synthesis | estimate 26,000, ceiling 52,000 | 70,325 (missed) | run 4 |
| top cells, without partitions and macros | estimate 14,000, ceiling 28,000 | 32,305 (missed) | run 5 synthesis |
| partition placed WNS at SS | better than -55 ps | -26.5 ps | run 4 |
| top placed WNS at SS | better than -55 ps | +25.1 ps | run 5 |
| top outline | 1.6:1 | 502.0 x 313.7 um (1.600:1) | run 5 |
| partition channels | at most 12 um | 11.83 um | run 5 |
| utilization, top / partition | 52% / 54% | 36.4% (missed) / 54.0% | runs 5 and 4 |
| SLVT share | at most 32% of cells | 0% (flow maps RVT and LVT only) | runs 4 and 5 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 (missed) / 18 of 20 | `signoff run --only mutants`, with the twelve runs |
| clock insertion, skew, setup and hold after routing, IR drop, idle power | see doc/plan.rst | not yet measured | |

Every miss is listed in `signoff/pending`. The partition is 2.7 times its cell estimate after an area round (run 4), which also holds the top's utilization down. Run records are in [runs/](runs/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the arithmetic, floorplan, clock and power plans.
- [doc/interface.rst](doc/interface.rst): ports, registers, stream formats, framing and resets.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them.
- [doc/verification.rst](doc/verification.rst): the testbench runs.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator and Python 3 with NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, `signoff run --only lock,design,bench,mutants`, partition placement, floorplan check, early sign-off of both levels |
| `make bench` | the twelve testbench runs in Verilator |
| `make test` | lock, design, bench and mutants through `signoff` |
| `make place-partition`, `make place-top` | the flow through placement at each level |
| `make cases` | regenerates the test bursts in `tests/cases/bursts` from the reference model |
| `make model` | the whitening gain study of the reference model |

`make ci` has not been timed as a whole. Its parts took about 15 minutes for the mutant runs, 20 minutes for the partition's synthesis and placement and a few minutes for each early run. `build/` may be a link to a cache folder. Everything in it is rebuilt from committed files.
