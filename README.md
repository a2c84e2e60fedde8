# Urbanax-EQ

Urbanax-EQ is a 16-carrier GSM uplink MLSE equalizer with interference-rejection combining, for a multi-RAT baseband SoC. It takes each carrier at two samples per symbol from two antennas, keeps the samples in eight ring SRAMs, and hands every complete burst to one of four identical equalizer partitions. A partition estimates a 5-tap channel and the 4x4 noise covariance from the midamble, whitens the burst, runs two 16-state trellises outward from the midamble and returns 116 soft bits. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts: a top level with the ring SRAMs and four copies of the hardened partition.

![Top level after routing, run 8](runs/08_top_routed.jpg)

The design is **not signed off**. Both levels are routed to GDS by `make`. The partition's whole sign-off run (run 6) passes 26 checks, among them timing in both modes at both corners, DRC and LVS, and fails only the comparison with the RTL. The top (run 8) is built with the planned trunk to the regional gates, routes with no violation and passes LVS, equivalence, gate-level simulation and routing in its whole sign-off run. It misses setup by 42.8 ps and hold by 68.7 ps in function, and more in shift, and misses the clock insertion targets, because its own tree is about twice as deep as planned. Every miss is in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `3b36055`. After the freeze an RTL change needs a reason from a report, a review or a failing test. The partition RTL last changed at `62afc48` (its reset is registered at the edge). Since the freeze the top has changed three times, each with its reason in doc/design_review.rst or runs/09_floorplan_r2.rst: the lite phase register that replaced the divider's core-side copy (`d2db81c`), the reset synchronizer of the soft_ ports (`d01ba18`) and the start of the phase check in simulation (`49c75e0`). Synthesis keeps array registers flat (`--no-implicit-memories`), so sign-off pairs RTL and netlist registers by name. Coverage of lines and branches is above 90% and runs in CI with the bench.

The outlines of floorplan revision 2 are fixed in the flow (doc/plan.rst, Floorplan). Utilization under the plan's definition (standard cells plus SRAMs over the core less the partition footprints, at the floorplan with the synthesized netlist) on run 9:

| level | cells | SRAMs | core | utilization | target |
|---|---|---|---|---|---|
| partition | 9,432.5 um2 | 2,106.7 um2 | 227.016 x 93.150 um | 54.6% | 54% |
| top | 4,523.1 um2 | 22,344 um2 | 472.284 x 294.300 um, 51,622 um2 beside the partitions | 52.0% | 52% |

The plan's size is corrected to the measured one: about 70,000 cells a partition and 32,000 at the top, against the estimates of 26,000 and 14,000 (doc/plan.rst, Sizes).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| timeslot throughput (`timeslot_cycles`) | 43,200 core cycles | 30,494 | testbench `test=workload`, `BM_UNITS` = 3 |
| partition cells after synthesis | estimate 26,000, ceiling 52,000 | 70,325 (missed) | run 6 |
| top cells, without partitions and macros | estimate 14,000, ceiling 28,000 | 32,305 (missed) | run 5 synthesis |
| partition setup / hold, both modes, SS and FF, extracted | 0 ps or better | +32.2 / +13.4 ps | run 6, `signoff run` |
| partition sign-off | SIGNOFF PASS | 26 checks pass, `rtl` fails (open) | run 6 |
| top setup / hold, func, extracted | 0 ps or better | -42.8 ps at SS / -68.7 ps at FF (missed); shift hold -116.8 ps at FF | run 8, `signoff run` |
| top routing and whole sign-off | SIGNOFF PASS | routed with 0 violations, GDS, DRC and LVS pass; SIGNOFF FAIL with 22 checks passed and slack, electrical, clocks, rtl, structure, ir, levels and record failed (all in `signoff/pending`) | run 8 |
| utilization, top / partition | 52% / 54% | 35.5% (missed) / 54.1% | runs 8 and 6, `scripts/utilization.py` |
| partition IR drop | 1.0% | passes `signoff` ir | run 6 |
| partition power on the workload window | | 10.1 mW (estimate: SRAMs from Liberty only) | run 6 |
| scan chains | balanced, one tree each | partition 1,830 to 1,831 flops in 4 chains; top 518 to 1,143 in 6 chains; the shift simulation passes at both levels | runs 6 and 8, `scripts/scan_shift.sh` |
| SLVT share | at most 32% of cells | 0% of 345,987 cells (top and four partitions) | run 8, `scripts/slvt_share.py` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | `signoff run --only mutants`, twelve runs |
| line / branch coverage | 90% / 90% | 98.7% / 97.2% | `signoff run --only coverage` |
| four-state simulation | no control output unknown after reset | passes | `scripts/xcheck.sh` |
| idle power against full load | at most 15% | partitions 0.16 against 65.7 mW; the top's nets are missing from the trace, so not measured as a whole | run 8, `scripts/idle_power.sh` |
| clock insertion and skew, flat timing | see doc/plan.rst | top insertion 773.4 ps (350), gates 302 to 307 ps (150), partition flops 626 to 631 ps (595), domain skew 685.7 ps (100), lite_clk 570.3 ps (420), partition skew 48.8 ps; flat timing equals signoff's top figures (missed) | run 8, `make clock-report flat-timing` |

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
| `make cases` | regenerates the test bursts in `tests/cases/bursts` from the reference model |
| `make model` | the whitening gain study of the reference model |

The partition took about two hours to GDS at eight threads, most of it in detailed routing (run 6). `build/` may be a link to a cache folder. Everything in it is rebuilt from committed files.
