# Urbanax-EQ

Urbanax-EQ is a 16-carrier GSM uplink MLSE equalizer with interference-rejection combining, for a multi-RAT baseband SoC. It takes each carrier at two samples per symbol from two antennas, keeps the samples in eight ring SRAMs, and hands every complete burst to one of four identical equalizer partitions. A partition estimates a 5-tap channel and the 4x4 noise covariance from the midamble, whitens the burst, runs two 16-state trellises outward from the midamble and returns 116 soft bits. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts: a top level with the ring SRAMs and four copies of the hardened partition.

![Top level after routing, run 13 (release 1.0)](runs/13_top_routed.jpg)

**Release 1.1 is in progress** (clock revision 3, doc/plan.rst, Clock plan). The top's clock tree is now levels of our own below the hub, with the tree builder not run, and the flow's stages redo themselves when the content of their inputs changes (see Use). Runs 15 and 16 are `make -j2 signoff` of the whole design from a clean checkout; release 1.1 is not declared, because its top has not signed off yet.

Run 16 (runs/16_release.rst) fixes what failed run 15 and is under way in the release clone, resumed across sessions by its stamps:

- The clock rule of the trunk and the upper clock nets is now 32 nm wide with 64 nm of spacing on M6 and M7 (commit `618623f`): the kit's width table has no wire between 32 and 160 nm, so run 15's 64 nm rule broke the deck at 223 places, and the router held it to 64 nm of spacing where the LEF asks 72 nm beside a wider wire (two M6 violations).
- The ECO's setup step puts a repeater on each net that still misses slew after `repair_design` and the upsizing, at the point of its routed wire farthest from driver and load (commit `127a58b`). Run 15's three misses were ring read nets routed round a ring SRAM on M2 and M3, where only M6 crosses the SRAMs. On run 15's fifth-round database the step cleared all three in the ECO's own slew report (setup +8.95 ps at SS).
- In run 16 the top's tree, global route and routing took 6.7, 12.6 and 85.3 minutes (before detailed routing setup -2.1 ps on global routes, against run 15's -22.1 ps; detailed routing with no violations), the first four ECO rounds about 50 minutes each. A sign-off run of DRC, routing, slew and slack alone on the second round's database, taken to a GDS in the project's own build folder, passes DRC (run 15: 223 hits), routing (run 15: two M6 spacing violations) and slew (run 15: 3 pins), with setup -17.3 ps and shift hold -19.4 ps there, before the later rounds. The fifth round, finish, the top's sign-off, flat timing and the clock report are still to run, so run 16 has no sign-off verdict yet.

Run 15 (commit `58da124`, runs/15_release.rst): the partition signed off (SIGNOFF PASS, 29 checks, 1,420 s); the top ran from its floorplan to GDS in about 3 h 37 min, and its `signoff run` (4,108 s) was SIGNOFF FAIL with 26 checks passed: setup -3.5 ps at one endpoint, slew at 3 pins up to 0.381 ns, two M6 spacing violations and 223 DRC hits, all of the last two on the clock rule. The global router had taken each partition out of every routing layer, which sent the nets between the horizontal channel and the band round the partitions on M2 and M3 (run 14); since commit `1ae812b` they cross the partitions on M7. A fifth ECO round (commit `a645446`), tried on a copy of run 15's routed database, passed setup at every mode and corner.

What is left for release 1.1: the end of run 16 and its sign-off; then a second `make signoff` on the unchanged checkout, to show that it redoes nothing; the release note and the tag.

![Top level of run 15 after routing, signal layers: the M7 wires between the horizontal channel and the band cross the upper partitions](runs/15_top_routed.jpg)

Until the top of release 1.1 signs off, the figures below are release 1.0's.

Release 1.0: both levels are **signed off**. The partition's recorded sign-off on run 10 is SIGNOFF PASS with 28 checks, among them timing in both modes at every corner (setup +70.3 ps, hold +5.3 ps), clock slew (49.6 ps at TT), DRC, LVS, IR drop, the comparison with the RTL and the mutant draw. The top's recorded sign-off on run 13 is SIGNOFF PASS with 29 checks, on the same partition files: setup +10.2 ps at SS, output setup +35.5 ps, hold +20.0 ps (the worst of both modes and three corners), slew 0.3146 ns against 0.32, IR drop 1.38% on VDD and 1.30% on VSS, DRC, LVS, the comparison with the RTL, gate-level simulation, clocks and levels (runs/13_eco_ports.rst).

**Release 1.0** is declared on commit `fd930c7` (tag `v1.0`) ([doc/release.rst](doc/release.rst)): `signoff run --release` passes at both levels on its final databases (partition 29 checks, top 30), with the specification's clock insertion and skew targets missed as listed below.

Run 13 is run 12's routed top after a fourth scripted ECO round (`make eco-top`), which rebuilt the repeater chains of the two `soft_data` outputs that run 12 had left short of setup. What stays open are the specification's clock targets, which the project's own clock report measures: the top's registers are reached about 607 ps after the `core_clk` pin at SS against the specification's 350 ps, the regional gates at 275 to 279 ps against 150 ps, `lite_clk` at 590 ps against 420 ps, and skew across the domain is 124 ps against 100 ps, although sign-off's clock checks (port skew, slew, pulse width) pass. These misses are in `signoff/pending` with their figures, the three attempts behind them and what limits them (runs/10_closure.rst, runs/13_eco_ports.rst).

**Rebuild from a clean checkout, partition part.** A clean clone of commit `7523d1a`, with an empty build folder at eight flow threads, ran `make signoff-partition scan-shift-partition synth-top` while run 14's routing ran beside it: the partition's flow to GDS took 7,779 s and its `signoff run` 1,582 s (9,361 s together), SIGNOFF PASS with 28 checks and `record` 17 of 17, as run 10; its scan shift took 196 s and the top's synthesis 62 s. That clone was outside the project's usual folder, so `signoff run` found no lock to compare (lock not applicable); a second clone of the same commit at another path, with that build folder, reported every partition stage, the partition's sign-off and its scan shift unchanged, so the stamps do not depend on the checkout's path. The top's part of the release run has not started, because run 14's top does not sign off yet.

**Release 1.0 does not rebuild from its checkout at the top level.** A `make signoff` from a clean checkout of commit `584a938`, with `build/` empty, rebuilt the partition exactly: its flow took 3,701 s, and `signoff run` gave SIGNOFF PASS with 29 checks, `record` 17 of 17 (setup +70.3 ps, hold +5.3 ps, 71,327 cells, as run 10), and the partition's scan shift, four-state simulation and utilization passed. The top did not reach a GDS. In the routing stage's own repair (`flow/urbanax_eq/route_eco.tcl`), on the extracted detailed routes, `repair_timing -setup` ran with the incremental global router open, cloned a gate and OpenROAD ended on signal 11, 30 minutes into the stage, so the top's sign-off, its scan shift, idle power, flat timing, clock report and SLVT share did not run. Apart from the crash, no committed path of `make` leads to run 13: run 10's top read run 9's partition views up to detailed routing, and runs 11 to 13 continued from its database. The top of release 1.0 is therefore a recorded result, not one that its checkout reproduces.

## Targets and measured results

Figures of the partition are from run 10, built from commit `ef98b6e` (flow, RTL and constraints), and its sign-off read the constraints of commit `ce133ce`. Figures of the top are from run 13, run 12's routed top after the fourth ECO round of commit `d08436c`, unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| timeslot throughput (`timeslot_cycles`) | 43,200 core cycles | 30,494 | testbench `test=workload`, `BM_UNITS` = 3 |
| partition cells after synthesis | estimate 26,000, ceiling 52,000 (size check 78,000) | 71,327 (estimate missed, ceiling check passes) | run 10, `signoff run` size |
| top cells, without partitions and macros | estimate 14,000, ceiling 28,000 (size check 42,000) | 32,430 (estimate missed, ceiling check passes) | run 10, `signoff run` size |
| outline, partition / top | 21,200 to 22,300 / 136,400 to 143,400 um2 | 21,843 / 140,654 um2 | run 10, `signoff run` goals |
| utilization, partition / top | 54% / 52% | 54.6% / 52.1% | run 10, `make utilization` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +70.3 ps, hold +5.3 ps, clock slew 49.6 ps at TT | run 10, `signoff run --record` |
| top setup, both modes, every corner, extracted | 0 ps or better | func +10.2 / +148.8 / +219.8 ps at SS / TT / FF (`soft_ready` to the soft-bit registers); outputs +35.5 / +175.1 / +252.6 ps; shift +7.07 ns (run 12: outputs -50.5 ps at SS at `soft_data[12]`) | run 13, `signoff run --record` |
| top hold, extracted | 0 ps or better | +20.0 ps, the worst of both modes and three corners (func +24.6 / +25.8 / +20.0 ps at SS / TT / FF, shift the same) | run 13, `signoff run --record` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, none open; slew 0.3146 ns (0.32), clock slew 57.7 ps at TT (60), `core_clk` port skew 50.1 ps (55.6), DRC clean on 288 windows (run 12: SIGNOFF OPEN, slack and electrical) | run 13, `signoff run --record` |
| IR drop, partition / top | 1.0% / 2.0% | 0.14% / 1.38% (VDD), 1.30% (VSS) | runs 10 / 13, `signoff run` ir |
| clock tree, partition's own | 220 ps planned | 260.4 ps at SS from the partition's pin, 42.9 ps of skew (missed) | run 10, `make clock-report` |
| clock insertion and skew | top 350, partitions 595, gates 150, skew 80 / 100 across the domain, lite 420 ps | top 607.4 ps with 124.0 ps of skew (the domain the same), partitions 547.9 to 551.6 ps with 42.9 ps (pass), gates 275.3 to 279.0 ps once padded, lite 590.0 ps, at SS in func (missed; 30 figures over) | run 13, `make clock-report` (runs/13_clock_report.txt) |
| flat timing across the hierarchy | 0 ps or better | func setup +9.9 / +217.6 ps at SS / FF, shift +7,080.9 / +7,439.0 ps; hold +24.6 ps at SS and +5.3 ps at FF in both modes (the FF figure inside the partitions, equal to the partition alone) | run 13, `make flat-timing` |
| scan chains | balanced, one tree each | partition 1,830 to 1,831 flops in 4 chains, top 518 to 1,142 in 6 chains; the shift simulation passes on both levels (22 chains) | runs 10 / 13, `scripts/scan_shift.sh` |
| SLVT share | at most 32% of cells | 0% of 332,488 cells | run 13, `make slvt-share` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | run 10 partition, `signoff run` mutants |
| line / branch coverage | 90% / 90% | 98.1% / 95.9% | run 10 partition, `signoff run` coverage |
| four-state simulation | no control output unknown after reset | passes | `scripts/xcheck.sh` on the RTL of run 10 |
| idle power against full load | at most 15% | 7.64% (5.138 against 67.233 mW, standard cells, 100% of nets traced at both levels) | run 13, `scripts/idle_power.sh` on the routed netlists |

Every miss is listed in `signoff/pending`. Run records are in [runs/](runs/README.rst).

## RTL freeze

The RTL is frozen at commit `3b36055`. After the freeze an RTL change needs a reason from a report, a review or a failing test. The partition RTL last changed at `62afc48` (its reset is registered at the edge). Since the freeze the top has changed four times, each with its reason in doc/design_review.rst or the run records: the lite phase register that replaced the divider's core-side copy (`d2db81c`), the reset synchronizer of the soft_ ports (`d01ba18`), the start of the phase check in simulation (`49c75e0`) and two arrays declared packed so that their netlist bits keep the RTL's indices (`6edc560`, review row 28). Synthesis keeps array registers flat (`--no-implicit-memories`), so sign-off pairs RTL and netlist registers by name. Coverage of lines and branches is above 90% and runs in CI with the bench.

The outlines of floorplan revision 2 are fixed in the flow (doc/plan.rst, Floorplan). Utilization under the plan's definition (standard cells plus SRAMs over the core less the partition footprints, at the floorplan with the synthesized netlist) on run 10 (`make utilization`):

| level | cells | SRAMs | core | utilization | target |
|---|---|---|---|---|---|
| partition | 9,448.1 um2 | 2,106.7 um2 | 227.016 x 93.150 um | 54.6% | 54% |
| top | 4,535.0 um2 | 22,344 um2 | 472.284 x 294.300 um, 51,622 um2 beside the partitions | 52.1% | 52% |

The plan's size is corrected to the measured one: about 70,000 cells a partition and 32,000 at the top, against the estimates of 26,000 and 14,000 (doc/plan.rst, Sizes).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the arithmetic, floorplan, clock and power plans.
- [doc/interface.rst](doc/interface.rst): ports, registers, stream formats, framing, resets and scan chains.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them.
- [doc/verification.rst](doc/verification.rst): the testbench runs and the four-state simulation.
- [doc/integration.rst](doc/integration.rst): the integration notes and the hand-off views.
- [doc/release.rst](doc/release.rst): the release note of release 1.0.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog 13 (`/usr/local/bin`, for the four-state simulation) and Python 3 with NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, `signoff run --only lock,design,bench,coverage,mutants`, partition placement, floorplan check, early sign-off of both levels |
| `make bench` | the twelve testbench runs in Verilator |
| `make test` | lock, design, bench, coverage and mutants through `signoff` |
| `make final-partition`, `make final-top` | the flow to GDS at each level (the top first builds the partition and its views, and runs `make eco-top` on its routed database) |
| `make signoff` | both levels' whole sign-off runs and the project's own checks: scan shift at both levels, four-state simulation, idle power, flat timing, clock report, SLVT share, utilization; it fails while the clock report fails (see above) |
| `make handoff` | the hand-off views of both levels into build/handoff (doc/integration.rst) |
| `make tree-trial-partition` | the clock tree trials on the placed partition |
| `make tree-trial-top` | the top's tree on its placed database, routed globally and balanced, with the budget table of both modes at SS |
| `make cases` | regenerates the test bursts in `tests/cases/bursts` from the reference model |
| `make model` | the whitening gain study of the reference model |

The partition takes about three hours from synthesis to GDS at eight threads, of which detailed routing took 111 minutes (24.6 GB) in run 10. The top's detailed routing, with the repair ahead of it and the hold ECO after it, took 127 minutes (16.9 GB) in run 10. The first ECO round of `make eco-top` took 6 minutes in shift and 10 in function, and routing the design again 53 minutes (16.3 GB) in run 11. Each later round takes about 2 minutes a step for its extraction and repair and 38 to 43 minutes to route its changed nets (18.5 GB) in run 12, most of it in the router's passes over the whole die; the fourth round's 11 nets took 29 minutes (15.9 GB) in run 13. In run 14 the routing stage took 4,280 s (11.0 GB), the four ECO rounds 48, 31, 29 and 28 minutes, and finish and GDS about 7 minutes. In run 15, the first `make -j2 signoff` from a clean checkout (runs/15_release.rst), the top took 98 s for its floorplan stage, 487 s to place, 300 s for the tree stage, 509 s to route globally, 3,688 s for the routing stage (10.0 GB), 40, 29, 28 and 30 minutes for the four ECO rounds and 334 s to finish; the partition's views took 214 s, its `signoff run` 1,420 s and the top's 4,108 s at `-j 8` (most of it in DRC and the mutant draw), scan shift at the top 857 s and idle power 2,833 s beside it. The top's whole sign-off run took 2,923 s at `-j 8` in run 13. `build/` may be a link to a cache folder. Everything in it is rebuilt from committed files.

Every flow stage, view, ECO round, sign-off run and own check runs through `scripts/stage_stamp.py` (flow/stamps.mk). It hashes what the stage reads (project files, the settings of `config.mk` that the stage uses, the thread count, the tool versions and the stamp of the stage before), runs the stage only where the hash differs from the stage's stamp, and then removes that stage's results and every later one of its level first. A sign-off run or check whose inputs are unchanged prints its kept verdict and returns its exit status, so a failure still fails the make. A cut session therefore resumes at the first stage whose inputs changed, also under a new checkout with the build folder restored. `STAMP_PREVIEW=FILE make ...` lists what would run. On run 14 the top's floorplan, placement and later stages ran again when `trunk.tcl` changed, while every partition stage reported its inputs unchanged. For run 15, commit `1ae812b` changed the global routing hooks, and `make final-top` reported synthesis to the tree stage unchanged and ran global routing and every later stage; the clean clone of commit `58da124`, given the build folder of the clean clone of `7523d1a`, kept every partition flow stage and the partition's scan shift, and ran the partition's views (no stamp), its sign-off (`signoff/pending` had changed) and the top from its floorplan. Edits to the recipes of the ECO rounds in `flow/flow.mk` are not seen by the stamps, and need the round's stamp removed.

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

The same parts one after another take 3,740 s. The partition's synthesis and placement set the length of CI, and `make test` (its mutants) comes next. On the CI machine, at eight threads, the whole of `.ci/run` took 1,067 s for commit `3004cc4` and 797 s for commit `7556787`.
