# Urbanax-EQ

Urbanax-EQ is a 16-carrier GSM uplink MLSE equalizer with interference-rejection combining, for a multi-RAT baseband SoC. It takes each carrier at two samples per symbol from two antennas, keeps the samples in eight ring SRAMs, and hands every complete burst to one of four identical equalizer partitions. A partition estimates a 5-tap channel and the 4x4 noise covariance from the midamble, whitens the burst, runs two 16-state trellises outward from the midamble and returns 116 soft bits. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts: a top level with the ring SRAMs and four copies of the hardened partition.

![Top level after routing, run 12](runs/12_top_routed.jpg)

The partition is **signed off**: its recorded sign-off run on run 10 is SIGNOFF PASS with 28 checks, among them timing in both modes at every corner (setup +70.3 ps, hold +5.3 ps), clock slew (49.6 ps at TT), DRC, LVS, IR drop, the comparison with the RTL and the mutant draw.

The top is **not signed off**. Run 12 repaired run 11's routed top in two more scripted ECO rounds (`make eco-top`), with one corner loaded in each session and only the changed nets routed again. Its recorded sign-off is SIGNOFF OPEN with 27 checks passed: register-to-register setup (+10.3 ps at SS) and hold (+20.0 ps, worst of every mode and corner) now pass, as do DRC, LVS, IR drop, the comparison with the RTL and the clocks check. Two checks stay open, each in `signoff/pending`, and both come from one place:

- slack: output setup -50.5 ps at SS at `soft_data[12]` and -8.4 ps at `soft_data[17]` (2 of 90 output endpoints);
- slew: 0.361 ns against 0.32 ns at one pin of the `soft_data[12]` chain.

The soft-bit port registers sit at the east end of the horizontal channel and the `soft_data` ports on the east edge beside the SRAM band, with a partition between them, so the chain's wire runs round the partition (runs/12_eco2.rst). The top's clock tree is about 610 ps deep at SS against the planned 350 ps, so the clock report's insertion targets are missed (see below, runs/10_closure.rst).

## RTL freeze

The RTL is frozen at commit `3b36055`. After the freeze an RTL change needs a reason from a report, a review or a failing test. The partition RTL last changed at `62afc48` (its reset is registered at the edge). Since the freeze the top has changed four times, each with its reason in doc/design_review.rst or the run records: the lite phase register that replaced the divider's core-side copy (`d2db81c`), the reset synchronizer of the soft_ ports (`d01ba18`), the start of the phase check in simulation (`49c75e0`) and two arrays declared packed so that their netlist bits keep the RTL's indices (`6edc560`, review row 28). Synthesis keeps array registers flat (`--no-implicit-memories`), so sign-off pairs RTL and netlist registers by name. Coverage of lines and branches is above 90% and runs in CI with the bench.

The outlines of floorplan revision 2 are fixed in the flow (doc/plan.rst, Floorplan). Utilization under the plan's definition (standard cells plus SRAMs over the core less the partition footprints, at the floorplan with the synthesized netlist) on run 10 (`make utilization`):

| level | cells | SRAMs | core | utilization | target |
|---|---|---|---|---|---|
| partition | 9,448.1 um2 | 2,106.7 um2 | 227.016 x 93.150 um | 54.6% | 54% |
| top | 4,535.0 um2 | 22,344 um2 | 472.284 x 294.300 um, 51,622 um2 beside the partitions | 52.1% | 52% |

The plan's size is corrected to the measured one: about 70,000 cells a partition and 32,000 at the top, against the estimates of 26,000 and 14,000 (doc/plan.rst, Sizes).

## Targets and measured results

Figures of the partition are from run 10, built from commit `ef98b6e` (flow, RTL and constraints), and its sign-off read the constraints of commit `ce133ce`. Figures of the top are from run 12, run 11's routed top after the ECO rounds of commit `6c4f5ec`, unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| timeslot throughput (`timeslot_cycles`) | 43,200 core cycles | 30,494 | testbench `test=workload`, `BM_UNITS` = 3 |
| partition cells after synthesis | estimate 26,000, ceiling 52,000 (size check 78,000) | 71,327 (estimate missed, ceiling check passes) | run 10, `signoff run` size |
| top cells, without partitions and macros | estimate 14,000, ceiling 28,000 (size check 42,000) | 32,430 (estimate missed, ceiling check passes) | run 10, `signoff run` size |
| outline, partition / top | 21,200 to 22,300 / 136,400 to 143,400 um2 | 21,843 / 140,654 um2 | run 10, `signoff run` goals |
| utilization, partition / top | 54% / 52% | 54.6% / 52.1% | run 10, `make utilization` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +70.3 ps, hold +5.3 ps, clock slew 49.6 ps at TT | run 10, `signoff run --record` |
| top setup, both modes, every corner, extracted | 0 ps or better | func register paths +10.3 / +148.7 / +219.8 ps at SS / TT / FF; outputs -50.5 ps at SS at `soft_data[12]` and -8.4 ps at `soft_data[17]` (missed at 2 of 90), +100.1 / +191.1 ps at TT / FF; shift +7.07 ns (run 11: -97.2 ps) | run 12, `signoff run --record` |
| top hold, extracted | 0 ps or better | +20.0 ps, the worst of both modes and three corners (func +24.8 / +26.0 / +20.0 ps, shift the same at SS / TT / FF) (run 11: -14.9 ps) | run 12, `signoff run --record` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack (the two `soft_data` outputs) and electrical (slew 0.361 ns at one pin of the same chain) open; DRC, LVS, IR, rtl, gatesim, clocks, macros, crossings and levels among the checks that pass | run 12, `signoff run --record` |
| IR drop, partition / top | 1.0% / 2.0% | 0.14% / 1.38% (VDD), 1.30% (VSS) | runs 10 / 12, `signoff run` ir |
| clock tree, partition's own | 220 ps planned | 260.4 ps at SS from the partition's pin, 42.9 ps of skew (missed) | run 10, `make clock-report` |
| clock insertion and skew | top 350, partitions 595, gates 150, skew 80 / 100 across the domain, lite 420 ps | top 607.4 ps with 124.0 ps of skew (the domain the same), partitions 548.0 to 551.6 ps with 42.9 ps (pass), gates 275.4 to 279.0 ps once padded, lite 590.8 ps, at SS in func (missed) | run 12, `make clock-report` (runs/12_clock_report.txt) |
| flat timing across the hierarchy | 0 ps or better | func setup -50.6 ps at SS at the `soft_data[12]` output, -8.5 ps at `soft_data[17]`, every other path met; hold +24.9 ps at SS and +5.3 ps at FF (inside the partitions, equal to the partition alone) in both modes (missed at the two outputs) | run 12, `make flat-timing` |
| scan chains | balanced, one tree each | partition 1,830 to 1,831 flops in 4 chains, top 518 to 1,142 in 6 chains; the shift simulation passes on both levels | runs 10 / 12, `scripts/scan_shift.sh` |
| SLVT share | at most 32% of cells | 0% of 332,496 cells | run 12, `make slvt-share` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | run 10 partition, `signoff run` mutants |
| line / branch coverage | 90% / 90% | 98.1% / 95.9% | run 10 partition, `signoff run` coverage |
| four-state simulation | no control output unknown after reset | passes | `scripts/xcheck.sh` on the RTL of run 10 |
| idle power against full load | at most 15% | 7.64% (5.139 against 67.234 mW, standard cells, 100% of nets traced at both levels) | run 12, `scripts/idle_power.sh` on the routed netlists |

Every miss is listed in `signoff/pending`. Run records are in [runs/](runs/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the arithmetic, floorplan, clock and power plans.
- [doc/interface.rst](doc/interface.rst): ports, registers, stream formats, framing, resets and scan chains.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them.
- [doc/verification.rst](doc/verification.rst): the testbench runs and the four-state simulation.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog 13 (`/usr/local/bin`, for the four-state simulation) and Python 3 with NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, `signoff run --only lock,design,bench,coverage,mutants`, partition placement, floorplan check, early sign-off of both levels |
| `make bench` | the twelve testbench runs in Verilator |
| `make test` | lock, design, bench, coverage and mutants through `signoff` |
| `make final-partition`, `make final-top` | the flow to GDS at each level (the top first builds the partition and its views, and runs `make eco-top` on its routed database) |
| `make signoff` | both levels' whole sign-off runs and the project's own checks: scan shift at both levels, four-state simulation, idle power, flat timing, clock report, SLVT share, utilization |
| `make handoff` | the hand-off views of both levels into build/handoff (doc/integration.rst) |
| `make tree-trial-partition` | the clock tree trials on the placed partition |
| `make cases` | regenerates the test bursts in `tests/cases/bursts` from the reference model |
| `make model` | the whitening gain study of the reference model |

The partition takes about three hours from synthesis to GDS at eight threads, of which detailed routing took 111 minutes (24.6 GB) in run 10. The top's detailed routing, with the repair ahead of it and the hold ECO after it, took 127 minutes (16.9 GB) in run 10. The first ECO round of `make eco-top` took 6 minutes in shift and 10 in function, and routing the design again 53 minutes (16.3 GB) in run 11. Each later round takes about 2 minutes a step for its extraction and repair and 38 to 43 minutes to route its changed nets (18.5 GB) in run 12, most of it in the router's passes over the whole die. The top's whole sign-off run takes about 45 minutes. `build/` may be a link to a cache folder. Everything in it is rebuilt from committed files.

## CI

`.ci/run` calls `make ci`, which runs four groups side by side with `make -k -j 4`: the bench, `make test`, the partition's flow through placement and the top's synthesis. Every part runs to its end even when another fails, and CI fails if any part failed. The partition is judged early on its global placement (`3_3_place_gp`) and writes the top's views from there, while its detailed placement goes on. The floorplan check reads the legal placement, because global placement still leaves cells inside the macro keep-outs.

Times of a clean checkout with an empty HOME, at four flow threads and `SIGNOFF_JOBS=4` on four cores (CI itself uses eight):

| part | waits for | time (s) | done at (s) |
|---|---|---|---|
| `make bench` | | 227 | 227 |
| `make test` (mutants 1,317 s) | | 1,318 | 1,318 |
| top synthesis | | 137 | 137 |
| partition synthesis | | 499 | 499 |
| partition floorplan | partition synthesis | 150 | 649 |
| partition global placement (`3_1` to `3_3`) | partition floorplan | 742 | 1,391 |
| partition detailed placement (`3_4`, `3_5`) | global placement | 254 | 1,645 |
| `make check-floorplan-partition` on `3_place` | detailed placement | 8 | 1,653 |
| `make early-partition` on `3_3_place_gp` | global placement | 182 | 1,573 |
| partition views, three corners, from `3_3_place_gp` | global placement | 139 | 1,530 |
| `make early-top` on the synthesized netlist | views, top synthesis | 84 | 1,614 |
| `make ci` | | | 1,653 |

The same parts one after another take 3,740 s. The partition's synthesis and placement set the length of CI, and `make test` (its mutants) comes next. On the CI machine, at eight threads, the whole of `.ci/run` took 1,067 s for commit `3004cc4`.
