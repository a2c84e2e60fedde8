# Urbanax-EQ

Urbanax-EQ is a 16-carrier GSM uplink MLSE equalizer with interference-rejection combining, for a multi-RAT baseband SoC. It takes each carrier at two samples per symbol from two antennas, keeps the samples in eight ring SRAMs, and hands every complete burst to one of four identical equalizer partitions. A partition estimates a 5-tap channel and the 4x4 noise covariance from the midamble, whitens the burst, runs two 16-state trellises outward from the midamble and returns 116 soft bits. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts: a top level with the ring SRAMs and four copies of the hardened partition.

![Top level after routing, run 11](runs/11_top_routed.jpg)

The partition is **signed off**: its recorded sign-off run on run 10 is SIGNOFF PASS with 28 checks, among them timing in both modes at every corner (setup +70.3 ps, hold +5.3 ps), clock slew (49.6 ps at TT), DRC, LVS, IR drop, the comparison with the RTL and the mutant draw.

The top is **not signed off**. Run 11 repaired run 10's routed top by a scripted ECO (`make eco-top`). Its recorded sign-off on run 11 is SIGNOFF OPEN with 27 checks passed, among them DRC, LVS, IR drop, the comparison with the RTL and now the clocks check (clock slew 57.7 ps against 60 ps, port skew 54.3 ps against 55.6 ps), and two checks stay open, each in `signoff/pending`:

- slack: setup -97.2 ps at SS on 4 paths from the dispatcher's status into the register bank, where the ECO's hold repair put two hold cells, and -89.9 ps at the `soft_data[17]` output; hold -14.1 ps at FF (8 endpoints) and -5.1 ps at SS (1 endpoint) in function, and -14.9 ps at FF in shift (11 endpoints, register bank into the front end);
- slew: 0.565 ns against 0.32 ns at 16 pins, at the buffers in front of the `soft_data[12]` and `soft_data[17]` output ports and on the hold cells of the register-bank path.

The top's clock tree is about 630 ps deep at SS against the planned 350 ps, so the clock report's insertion targets are missed (see below, runs/10_closure.rst and runs/11_eco.rst).

## RTL freeze

The RTL is frozen at commit `3b36055`. After the freeze an RTL change needs a reason from a report, a review or a failing test. The partition RTL last changed at `62afc48` (its reset is registered at the edge). Since the freeze the top has changed four times, each with its reason in doc/design_review.rst or the run records: the lite phase register that replaced the divider's core-side copy (`d2db81c`), the reset synchronizer of the soft_ ports (`d01ba18`), the start of the phase check in simulation (`49c75e0`) and two arrays declared packed so that their netlist bits keep the RTL's indices (`6edc560`, review row 28). Synthesis keeps array registers flat (`--no-implicit-memories`), so sign-off pairs RTL and netlist registers by name. Coverage of lines and branches is above 90% and runs in CI with the bench.

The outlines of floorplan revision 2 are fixed in the flow (doc/plan.rst, Floorplan). Utilization under the plan's definition (standard cells plus SRAMs over the core less the partition footprints, at the floorplan with the synthesized netlist) on run 10 (`make utilization`):

| level | cells | SRAMs | core | utilization | target |
|---|---|---|---|---|---|
| partition | 9,448.1 um2 | 2,106.7 um2 | 227.016 x 93.150 um | 54.6% | 54% |
| top | 4,535.0 um2 | 22,344 um2 | 472.284 x 294.300 um, 51,622 um2 beside the partitions | 52.1% | 52% |

The plan's size is corrected to the measured one: about 70,000 cells a partition and 32,000 at the top, against the estimates of 26,000 and 14,000 (doc/plan.rst, Sizes).

## Targets and measured results

Figures of the partition are from run 10, built from commit `ef98b6e` (flow, RTL and constraints), and its sign-off read the constraints of commit `ce133ce`. Figures of the top are from run 11, run 10's routed top with the ECO of commit `4760999`, unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| timeslot throughput (`timeslot_cycles`) | 43,200 core cycles | 30,494 | testbench `test=workload`, `BM_UNITS` = 3 |
| partition cells after synthesis | estimate 26,000, ceiling 52,000 (size check 78,000) | 71,327 (estimate missed, ceiling check passes) | run 10, `signoff run` size |
| top cells, without partitions and macros | estimate 14,000, ceiling 28,000 (size check 42,000) | 32,430 (estimate missed, ceiling check passes) | run 10, `signoff run` size |
| outline, partition / top | 21,200 to 22,300 / 136,400 to 143,400 um2 | 21,843 / 140,654 um2 | run 10, `signoff run` goals |
| utilization, partition / top | 54% / 52% | 54.6% / 52.1% | run 10, `make utilization` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +70.3 ps, hold +5.3 ps, clock slew 49.6 ps at TT | run 10, `signoff run --record` |
| top setup, both modes, every corner, extracted | 0 ps or better | -97.2 ps in func at SS (4 endpoints into `axi_rdata`, behind two hold cells of the ECO) and -89.9 ps at the `soft_data[17]` output; TT +99.1 ps, FF +193.8 ps, shift +7.08 ns (missed; run 10: +2.0 ps) | run 11, `signoff run --record` |
| top hold, extracted | 0 ps or better | func -5.1 ps at SS, -2.6 ps at TT, -14.1 ps at FF (8 endpoints); shift -14.9 ps at FF (11 endpoints, register bank into the front end) (missed; run 10: -20.4 ps in func, -89.6 ps in shift) | run 11, `signoff run --record` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, among them DRC, LVS, IR, rtl, clocks (clock slew 57.7 ps, port skew 54.3 ps), macros, crossings, mutants (27 of 30) and levels; slack and electrical (slew 0.565 ns at 16 pins) open | run 11, `signoff run --record` |
| IR drop, partition / top | 1.0% / 2.0% | 0.14% / 1.38% (VDD), 1.30% (VSS) | runs 10 / 11, `signoff run` ir |
| clock tree, partition's own | 220 ps planned | 260.4 ps at SS from the partition's pin, 42.9 ps of skew (missed) | run 10, `make clock-report` |
| clock insertion and skew | top 350, partitions 595, gates 150, skew 80 / 100 across the domain, lite 420 ps | top 607.9 ps with 124.4 ps of skew (the domain the same), partitions 548.0 to 551.6 ps with 42.9 ps (pass), gates 275.4 to 279.0 ps once padded, lite 590.0 ps, at SS in func (missed) | run 11, `make clock-report` (runs/11_clock_report.txt) |
| flat timing across the hierarchy | 0 ps or better | func setup -97.2 ps at SS, hold -5.1 ps at SS and -14.1 ps at FF; shift hold -14.9 ps at FF; hold inside each partition equals the partition alone (missed) | run 11, `make flat-timing` |
| scan chains | balanced, one tree each | partition 1,830 to 1,831 flops in 4 chains, top 518 to 1,142 in 6 chains; the shift simulation passes on both levels | runs 10 / 11, `scripts/scan_shift.sh` (commit `f97cf1b`) |
| SLVT share | at most 32% of cells | 0% of 332,193 cells | run 11, `make slvt-share` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | run 10 partition, `signoff run` mutants |
| line / branch coverage | 90% / 90% | 98.1% / 95.9% | run 10 partition, `signoff run` coverage |
| four-state simulation | no control output unknown after reset | passes | `scripts/xcheck.sh` on the RTL of run 10 |
| idle power against full load | at most 15% | 7.64% (5.139 against 67.233 mW, standard cells, 100% of nets traced at both levels) | run 11, `scripts/idle_power.sh` on the routed netlists |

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

The partition takes about three hours from synthesis to GDS at eight threads, of which detailed routing took 111 minutes (24.6 GB) in run 10. The top's detailed routing, with the repair ahead of it and the hold ECO after it, took 127 minutes (16.9 GB) in run 10. The ECO of `make eco-top` took 6 minutes in shift and 10 in function, and routing the design again 53 minutes (16.3 GB) in run 11. The top's whole sign-off run takes about 45 minutes. `build/` may be a link to a cache folder. Everything in it is rebuilt from committed files.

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
