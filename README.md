# Urbanax-EQ

Urbanax-EQ is a 16-carrier GSM uplink MLSE equalizer with interference-rejection combining, for a multi-RAT baseband SoC. It takes each carrier at two samples per symbol from two antennas, keeps the samples in eight ring SRAMs, and hands every complete burst to one of four identical equalizer partitions. A partition estimates a 5-tap channel and the 4x4 noise covariance from the midamble, whitens the burst, runs two 16-state trellises outward from the midamble and returns 116 soft bits. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts: a top level with the ring SRAMs and four copies of the hardened partition.

![Top level after routing, run 9](runs/09_top_routed.jpg)

The design is **not signed off**. Both levels are built on floorplan revision 2 (a 2 x 2 block of partitions under a band of ring SRAMs) and routed to GDS by `make` with no routing violation (run 9). The partition's recorded sign-off run is SIGNOFF OPEN: 27 checks pass, among them timing in both modes at every corner, DRC, LVS, IR drop and the comparison with the RTL, and clock slew is open (73.5 ps against 60 at 50 pins). The top's run 9 sign-off, without DRC and the design-level checks, fails setup by 213.7 ps and hold by 131.2 ps, IR drop on VSS (6.44%), clock and test-enable slew, one LVS short and the comparison with the RTL on 246 registers, because its clock tree is about 560 ps deep against the planned 350. Every miss is in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `3b36055`. After the freeze an RTL change needs a reason from a report, a review or a failing test. The partition RTL last changed at `62afc48` (its reset is registered at the edge). Since the freeze the top has changed three times, each with its reason in doc/design_review.rst or runs/09_floorplan_r2.rst: the lite phase register that replaced the divider's core-side copy (`d2db81c`), the reset synchronizer of the soft_ ports (`d01ba18`) and the start of the phase check in simulation (`49c75e0`). Synthesis keeps array registers flat (`--no-implicit-memories`), so sign-off pairs RTL and netlist registers by name. Coverage of lines and branches is above 90% and runs in CI with the bench.

The outlines of floorplan revision 2 are fixed in the flow (doc/plan.rst, Floorplan). Utilization under the plan's definition (standard cells plus SRAMs over the core less the partition footprints, at the floorplan with the synthesized netlist) on run 9:

| level | cells | SRAMs | core | utilization | target |
|---|---|---|---|---|---|
| partition | 9,432.5 um2 | 2,106.7 um2 | 227.016 x 93.150 um | 54.6% | 54% |
| top | 4,523.1 um2 | 22,344 um2 | 472.284 x 294.300 um, 51,622 um2 beside the partitions | 52.0% | 52% |

The plan's size is corrected to the measured one: about 70,000 cells a partition and 32,000 at the top, against the estimates of 26,000 and 14,000 (doc/plan.rst, Sizes).

## Targets and measured results

Figures are from run 9 (commit `5d2c4a0` for the flow and RTL that built it) unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| timeslot throughput (`timeslot_cycles`) | 43,200 core cycles | 30,494 | testbench `test=workload`, `BM_UNITS` = 3 |
| partition cells after synthesis | estimate 26,000, ceiling 52,000 (size check 78,000) | 71,327 (estimate missed, ceiling check passes) | run 9, `signoff run` size |
| top cells, without partitions and macros | estimate 14,000, ceiling 28,000 (size check 42,000) | 32,331 (estimate missed, ceiling check passes) | run 9, `signoff run` size |
| outline, partition / top | 21,200 to 22,300 / 136,400 to 143,400 um2 | 21,843 / 140,654 um2 | run 9, `signoff run` goals and floorplan check |
| utilization, partition / top | 54% / 52% | 54.6% / 52.0% | run 9, floorplan log and `scripts/check_floorplan.py` |
| partition setup / hold, both modes, every corner, extracted | 0 ps or better | +69.7 / +7.8 ps | run 9, `signoff run --record` |
| partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, clock slew open (73.5 ps at TT, limit 60) | run 9, `signoff run --record` |
| top setup / hold, extracted | 0 ps or better | setup -147.9 ps (func, SS), soft_data output -213.7 ps; hold -92.5 ps (func, SS), -131.2 ps (shift, SS) (missed) | run 9, `signoff run --only` without drc |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 14 checks pass; slack, clocks, electrical, ir, rtl, lvs (one short), macros (views from the partition's tree stage), levels open or failed; drc and the design-level checks not run | run 9 |
| IR drop, partition / top | 1.0% / 2.0% | passes / VSS 6.44% (missed) | run 9 |
| clock tree, partition's own | 220 ps planned | 250.9 to 292.0 ps at SS after the tree stage (missed) | run 9, `flow/tree_trial/stat.tcl` on 4_cts |
| clock insertion and skew | top 350, partitions 595, gates 150, skew 80 / 100 across the domain, lite 420 ps | top 616.4, partitions 526.6 to 529.3 (pass), gates 251.5 to 254.0 after padding, partition skew 41.7 (pass), domain skew 434.7, lite 578.6 ps at SS (missed) | run 9, `make clock-report` (runs/09_clock_report.txt) |
| flat timing across the hierarchy | 0 ps or better | func setup -213.7 / hold -92.5 ps at SS, shift hold -150.1 ps at SS (missed) | run 9, `make flat-timing` |
| scan chains | balanced, one tree each | partition 1,830 to 1,831 flops in 4 chains; top 518 to 1,143 in 6 chains; the shift simulation passes at both levels | runs 6 and 8, `scripts/scan_shift.sh`; not run on run 9 |
| SLVT share | at most 32% of cells | 0% of 345,987 cells | run 8, `scripts/slvt_share.py`; not run on run 9 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | passes | run 9 partition, `signoff run` mutants |
| line / branch coverage | 90% / 90% | passes | run 9 partition, `signoff run` coverage |
| four-state simulation | no control output unknown after reset | passes | `scripts/xcheck.sh` (before run 9's RTL changes) |
| idle power against full load | at most 15% | 7.65% (5.451 against 71.302 mW, standard cells, 100% of nets traced at both levels) | runs 8 and 6, `scripts/idle_power.sh`; not run on run 9 |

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
| `make final-partition`, `make final-top` | the flow to GDS at each level (the top first builds the partition and its views) |
| `make signoff` | both levels' whole sign-off runs and the project's own checks: scan shift at both levels, four-state simulation, idle power, flat timing, clock report, SLVT share, utilization |
| `make handoff` | the hand-off views of both levels into build/handoff (doc/integration.rst) |
| `make tree-trial-partition` | the clock tree trials on the placed partition |
| `make cases` | regenerates the test bursts in `tests/cases/bursts` from the reference model |
| `make model` | the whitening gain study of the reference model |

The partition took about three hours from synthesis to GDS at eight threads in run 9, of which detailed routing took 111 minutes (24.4 GB); the top's detailed routing took 76 minutes. `build/` may be a link to a cache folder. Everything in it is rebuilt from committed files.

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

The same parts one after another take 3,740 s. The partition's synthesis and placement set the length of CI, and `make test` (its mutants) comes next.
