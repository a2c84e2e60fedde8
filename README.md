# Urbanax-EQ

Urbanax-EQ is a 16-carrier GSM uplink MLSE equalizer with interference-rejection combining, for a multi-RAT baseband SoC. It takes each carrier at two samples per symbol from two antennas, keeps the samples in eight ring SRAMs, and hands every complete burst to one of four identical equalizer partitions. A partition estimates a 5-tap channel and the 4x4 noise covariance from the midamble, whitens the burst, runs two 16-state trellises outward from the midamble and returns 116 soft bits. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts: a top level with the ring SRAMs and four copies of the hardened partition.

![Top level after routing, run 20](runs/20_top_routed.jpg)

**Run 20** lays out the RTL after release 1.1, with its four mends (Since release 1.1), in floorplan revision 2.1 (runs/20_floorplan_2_1.rst). The partition's `signoff run --record` gives SIGNOFF PASS with 28 checks: setup +49.9 ps, hold +8.6 ps, clock slew 55.6 ps at TT. The top's `make signoff-top SIGNOFF_ARGS=--record` on commit `8176db7`: SIGNOFF PASS with 29 checks, `lock` among them, and 19 figures written to runs/signoff.csv (DRC 0 violations, LVS, IR drop 1.11%, mutants 28 of 30 and 17 of 20). Its timing at SS in function: setup +25.1 ps (+258.8 / +355.4 ps at TT / FF, shift +7.02 ns), hold +16.1 ps (the worst of both modes and three corners, shift at FF), worst slew 0.3152 ns against 0.32. Flat timing across both levels passes (setup +25.1 ps at SS, hold +8.6 ps at FF, inside the partitions), and the four regional gates' enable paths have 170.2, 228.1, 194.8 and 172.4 ps of routed setup at SS (`u_eq_gate0` to `u_eq_gate3`). The clock report fails 12 figures (What is open). Scan shift, idle power, SLVT share and utilization of the final databases have not run on run 20; their figures in the table are release 1.1's.

**Release 1.1** is the commit tagged `v1.1` ([doc/release.rst](doc/release.rst)). The design is **not signed off**: the clock report, the project's own check of the specification's clock insertion and skew targets, fails, and its misses stay in `signoff/pending` with their figures, cause and attempts (What is open). In run 16, one `make -j2 signoff` from a clean checkout ([runs/16_release.rst](runs/16_release.rst)), resumed across sessions by the stages' stamps, the partition's `signoff run` gives SIGNOFF PASS with 29 checks and the top's SIGNOFF PASS with 30, `lock` and `record` among them, and every other own check passes.

The top: setup +16.5 ps at SS in function (+178.3 / +250.0 ps at TT / FF, shift +7.04 ns), hold +18.6 ps (the worst of both modes and three corners), slew 0.3162 ns against 0.32, clock slew 29.4 ps at TT, `core_clk` port skew 26.1 ps (55.6), DRC and router clean, LVS, IR drop 1.02% on VDD and 0.90% on VSS, the comparison with the RTL and gate-level simulation. The partition: setup +70.3 ps, hold +5.3 ps, clock slew 49.6 ps at TT, IR drop 0.14%, mutants 30 of 30 (control 18 of 20).

![Equalizer partition after routing, run 20](runs/20_partition_routed.jpg)

**One build from a clean checkout.** Run 16's build folder began empty under a clean clone of commit `7523d1a`, which built the partition; the release clone took it over at commit `58da124` (run 15) and went on through commits `618623f`, `127a58b` and `c4cd5fc`. Each part in the table below ran to its end once (the fifth ECO round, cut by the end of a session, ran again from its start); where a session ended or a commit changed the flow, the next `make -j2 signoff` went on from the first stage whose inputs' content had changed, and kept the rest (README, Use). Every kept stage's inputs are equal in content to those of the release commit. A second `make -j2 signoff` on commit `c4cd5fc`, in the same clone and build folder right after the first ended, reported every stage, view and check of both levels unchanged, ran none and gave the kept verdicts again in 40 s, ending on the clock report as the first did; the later commits change only records and documents, and `STAMP_PREVIEW` on the release commit lists no stage to run. The parts and their times, at eight flow threads:

| part | commit it ran on | time |
|---|---|---|
| partition: synthesis, floorplan, placement, tree, global route | `7523d1a` | 4.2, 1.3, 9.4, 4.6, 10.3 min |
| partition: detailed routing, finish, GDS | `7523d1a` | 94.4 min, 5.4 min, 19 s |
| partition: scan shift; top synthesis | `7523d1a` | 192 s; 63 s |
| partition: timing views (three corners, a session each); `signoff run` | `58da124` | 214 s; 1,421 s |
| top: floorplan, placement | `58da124` | 1.6, 8.2 min |
| top: tree, global route and balancing, routing stage | `618623f` | 6.8, 12.6, 85.4 min |
| top: ECO rounds 1 to 4 | `127a58b` | 49.2, 49.1, 43.9, 54.7 min |
| top: ECO round 5 | `127a58b` | 43.1 min |
| top: ECO round 6, finish, GDS | `c4cd5fc` | 53.1 min, 7.3 min, 45 s |
| top: `signoff run`; scan shift (both levels' 22 chains); idle power | `c4cd5fc` | 4,866 s; 1,486 s; 2,954 s, side by side |
| timing sessions for flat timing and the clock report; flat timing; clock report | `c4cd5fc` | 3,480 s; 1 s; 1 s |
| four-state simulation, SLVT share, utilization | `c4cd5fc` | 8 s, 8 s, 3 s |

Run 15 (commit `58da124`, runs/15_release.rst), the first `make -j2 signoff` in that clone, failed the top's sign-off on setup (-3.5 ps), three slew pins and the clock rule's 64 nm wire, which the kit's width table does not have (223 DRC hits, two M6 spacing violations). Run 16 took the rule to 32 nm with 64 nm of spacing (commit `618623f`), put repeaters on slew misses along their routed wires (commit `127a58b`), and added a sixth ECO round (commit `c4cd5fc`): on the fifth round's routes setup was -14.2 ps at SS from `soft_ready` to the 32 soft-bit output registers, because the collector's handshake logic sits about 170 um west of the port and of the registers and the path crosses the band twice; one delay cell below each of the two local buffers that clock those registers moves them later, within 28.7 ps of the port registers' mean. Placing the handshake logic beside its registers is the better fix and needs the top rebuilt from placement; it is left open (What is open).

Release 1.0 (commit `fd930c7`, tag `v1.0`) had SIGNOFF PASS at both levels on recorded databases, and its clock report failed too. They were the partition of run 10 and the top of run 13, which runs 11 to 13 had continued from run 10's routed database. From a clean checkout its partition rebuilt and passed `signoff run` exactly, and its top did not: the routing stage's repair cloned a gate on the routed database with the incremental router open, and OpenROAD ended on signal 11 (doc/release.rst, Rebuilding from the checkout). Since commit `782005f` that repair makes no clones, pin swaps or buffer removals on a routed database, and runs 15 and 16 reached a GDS from synthesis.

### Since release 1.1

The commits after the tag change the RTL of both levels, the flow and the project's own clock report; the released design is the tag's. The changed RTL has not yet been laid out and signed off (What is open).

- **Front-end reset** (commit `c60ae1d`, review row 38). A front-end reset broke every open window, because the ingest unit marked every carrier as interrupted whenever the FIFO's read side was cleared. Only carriers that lost a sample are marked now: the write side collects the carriers of the samples it discards in a field that travels with the next FIFO entry, and a front-end reset keeps the FIFO's pointers while the read side discards the entries still held, one a cycle. The second part of the bench's `test=reset_dfe` (open windows across a front-end reset) fails on the RTL before the commit (`BURSTS_QUEUED` 0 against 4, `WINDOWS_DROPPED` 7 against 2) and passes after it.
- **Counter and status reads** (commit `e37840d`, review row 39). A counter read presented with a `CONTROL` clear returned the old count in silicon, where a lite register takes the value of the core edge before its own, while RTL simulation returned 0. The register file now reads core copies that load only at the core edge in the middle of a lite cycle, and the clear acts one core period before the lite edge at which `axi_bvalid` rises. In test mode every core edge is a lite edge and RTL simulation takes the silicon order, so the bench's `test=test_mode` presents a clear and a read together there; it fails on the RTL before the commit and passes after it.
- **Core reset with `dfe_clk` stopped** (commit `a7b9020`, review row 14). Since the front-end reset mend, only the core reset sets the FIFO's pointers to 0, each side on its own clock, and the read side discards the entries between the pointers while the write side is cleared. With `dfe_clk` stopped during a core reset the write pointer kept its place while the read pointer went to 0, so `SAMPLES_DISCARDED` counted entries that were never lost (7 with the pointers at 7), and 16 more once `dfe_clk` ran again. After its pointer reset the read side now holds at 0, reading and discarding nothing, until it sees the write side's clear released. The second part of the bench's `test=reset_core` (pointers at 7 and at 12, `dfe_clk` stopped under `dfe_rst_n`, then a core reset) fails on the RTL before the commit (7 and 16, 12 and 16) and passes after it.
- **Combining under a strong interferer** (commits `e12d93a` to `4d13d1c`; *Urbanax-EQ specification*, LDL factor, inverse and weights, Interferer-to-noise range, Whitening gain). With `L` rounded to Q12 inside the factor, `d` lost the noise once an interferer was about 33 dB above it, and eight bursts at 45 dB SNR and 0 dB SIR decoded with 133 of 928 bits wrong. The factor now forms each update term from unrounded products with one rounding, `L` and `M` are in Q10 (to +-32), each whitened row has a right shift that keeps it within the input's range, and the diagonal is loaded with about `R_max / 4096` before the factor. The interferer part of the bench's `test=backpressure` (bursts from tests/make_interferer.py) judges those bursts against the bits sent: 0 wrong, against 133 before. `make model` gives combining no error from 12 to 45 dB SNR at every SIR of its colored interferer. `timeslot_cycles` rose from 30,494 to 32,734 (limit 43,200), and synthesis of the partition gives 73,778 cells against 71,329 (`make synth-partition` at four threads).
- **Flow threads.** The flow runs at twelve threads, pinned, in place of eight (commit `875e606`).
- **Floorplan revision 2.1** (commit `9eb6608`, doc/plan.rst, Floorplan). The factor's mend adds about 290 um2 of cells to the partition (9,741.6 against 9,448.1 um2 after synthesis), which put its starting utilization at 56.0% in revision 2's core, outside 54% within a point. The partition's core grows to 4,244 sites by 349 rows (229.176 x 94.230 um, 2.43:1), in a die of 231.336 x 96.390 um (22,298 um2, locked 21,200 to 22,300), where the mended netlist starts at 54.9%. The top's outline follows at 1.6:1 to 477.360 x 298.350 um (142,420 um2, locked 136,400 to 143,400), where its netlist starts at 52.4%, with the band's ends at about 18 um and the horizontal channel at 11.61 um. Both partition figures sit near their limits: the die is 2 um2 under its lock and the utilization 0.1 point inside the tolerance, and no larger core fits the lock at 2.44:1 within 0.01. The floorplan check passes on run 20's placed partition and on a trial floorplan of the top (runs/20_floorplan_2_1.rst). The same check had reported `core_rst_n` misplaced on the top's east edge, where the flow has put it since its synchronizer moved beside the `soft_` ports; it now expects it there.
- **The sixth ECO round leaves the flow** (commit `277f311`). It delayed the clock of the soft-bit output registers to make up for the collector's handshake logic standing about 170 um from the port (run 16). With the skid registers in the output registers' column, run 18's sixth round read +67.70 ps of setup there and put in no cell. `flow/urbanax_eq/eco_port_delay.tcl` stays in the tree, outside the build and CI; it runs at commit `9eb6608`.

- **Repair before detailed routing** (commit `c2f4a42`, runs/18_grt_repair.rst). A stage after global routing (`make grt-repair-top`, run by `make final-top`) repairs slew and setup on the global routes, then runs the steps of an ECO round on the global routes' estimate: setup with long wires split, hold in shift, hold at FF and at TT, setup again. On run 18 it took setup at SS on the global routes from -79.5 to +21.5 ps, shift hold from -110.5 to -10.2 ps and hold at FF from -37.9 to -6.7 ps, in 13.5 minutes. An ECO round whose sessions change nothing now keeps its routes and skips the detailed router, and the sixth round adds its delay cells only where setup at the soft-bit registers is short.
- **Run 18** (runs/18_grt_repair.rst) takes run 17's top on from its global routes with the repair stage, in the project's own build folder. The routing stage's result read, one corner a session, setup +5.25 ps at SS, hold +3.21 ps at FF and -6.52 ps in shift (run 16 at the same point: setup -32.7 ps and hold -264.3 ps with both corners loaded); round 1 put 2 hold cells on shift hold where run 16's put 785; after round 3 the ECO's own extraction reads setup +21.88 ps at SS, hold +20.14 / +34.80 ps at FF / TT, shift hold +19.28 ps and one slew pin over its limit (336.7 ps against 320). The third round first stopped on signal 11 inside `repair_timing` (the global router's callback on a cell swap); the ECO's timing sessions now open the global router's incremental window on routed databases too (commits `c070aa3` and `933109f`). Round 4 changed one cell; round 5, whose setup margin of 40 ps was set for run 16, took 18 hold cells out and put 6 back; round 6 changed nothing (the soft-bit output registers at +67.70 ps, so no delay cell) and kept its routes without running the router. Finish, GDS and sign-off had not ended when the session did.
- **The clock report counts flops** (commit `25a5bdc`). The specification's insertion targets name flops, and the plan clocks the ring SRAMs about 60 ps ahead of them, so insertion and skew are now the flops', and each SRAM's lead is a row of its own. Run 16's sessions, read again, give 10 figures over in place of 12 (runs/16_clock_report_flops.txt): top skew over the flops is 54.7 ps; two ring SRAMs lead by 84 ps and six by 1 to 7 ps, against the plan's 60.
- **Power in the project's build folder.** The 48.9 mW of a sign-off there against the release build's 88.2 mW came from a build folder in which no sign-off had judged the partition's GDS: the top's power then counts the four partitions as nothing (4 x 9.808 mW, runs/18_grt_repair.rst).

### What is open

- **Run 20 at the top** (runs/20_floorplan_2_1.rst). The top was built again on the repaired partition's views with the FIFO's read side mended (commit `a7b9020`): placement, tree, repair on the global routes, detailed routing (0 violations) and five ECO rounds, each of which now routes every signal net again from its guides (commit `36769d6`, `flow/urbanax_eq/eco_reroute_guides.tcl`; each round's router ended at 0 violations in 33 to 40 minutes). Keeping the unchanged wires had stopped round 2 on pins without access (DRT-1231), and a router run again in the same session after such a stop kept the stopped run's 2,253 markers through 64 passes. The last round's own figures were setup +40.57 ps at SS and hold +24.99 ps. Sign-off's crossings check first failed on `u_dfe_ingest.u_fifo.read_binary[3]`, the read pointer's Gray bit 3 merged with its binary bit by synthesis since commit `a7b9020`, now listed with the write pointer's (`signoff/urbanax_eq.toml`). The top's sign-off run then gave SIGNOFF PASS with 29 checks, and flat timing passes. Not yet run on run 20: scan shift at both levels' final netlists, idle power, SLVT share and the utilization check of the final databases, which `make signoff` runs. In the top's mutant draw, control mutant 95 (`covariance_estimator.sv` line 1060, the weight exponent's clamp writing 1 instead of 0, in `u_partition3`) survives: corner bursts 62 and 64 show it at the partition, while no run of the top's bench shows it in `u_partition3` (which partitions those bursts reach there has not been read). It is an open miss that needs a better test at the top. Top all-modules survivors 1 and 2 and control survivors 104 and 110 are the equivalent or power-only mutants of doc/verification.rst (top 1, 2, 100 and 108 in its numbering).
- **Clock targets.** The clock report of run 20 fails 12 figures (`make clock-report`; run 16: 10 as the report now counts): at SS the top flops are reached at 504.5 ps in function and 509.1 ps in shift against 350 (run 16: 461.5), and at FF at 352.9 and 354.5 ps; the domain's flops span 127.5 ps against 100 (run 16: 105.8), from the latest top flops to the partitions' flops at about 421 ps; `lite_clk` reaches its flops at 503.1 and 506.8 ps against 420, with 94.4 ps of skew at SS and 94.6 ps at FF against 80. The regional gates pass (130.2 to 131.3 ps against 150), and so do the partitions (420.9 to 422.2 ps against 595, 43.9 ps of skew) and the top's skew over its flops (60.4 ps). On run 14's routed trunk each inverter stage with its wire took 73 to 106 ps at SS, which puts the hub's outputs at about 250 ps before taps, leaves and balancing. The partition's own tree is at 283.2 ps against the 200 ps of revision 3 (run 16: 260.4). Four attempts of revision 3 are in `signoff/pending`, which gives run 16's figures.
- **The ring SRAMs' lead.** The balancing pads an SRAM's clock only where the SRAM is early. In run 20 no ring SRAM leads its region's flops by the plan's 60 ps: the leads are -12.9 to +7.7 ps at SS (`u_ring0` and `u_ring1` 12.9 and 11.7 ps late; run 16: `u_ring0` and `u_ring1` 84 ps early, the others 1 to 7 ps). Sign-off's timing passes with it.
- **The soft-bit handshake logic** sits in release 1.1 with the collector's other registers, about 170 um from its port and its output registers; the sixth ECO round makes up for it with a delay on those registers' clock. Since release 1.1 the skid registers stand in the output registers' column (`SOFT_PORT_REGISTERS`), which brings that logic beside the port: on run 17's global routes (runs/17_skid_region.rst) the `soft_ready` paths have +141.2 ps at SS against run 16's -32.5 ps at the same stage. Run 18 routed that top: after its third ECO round the soft-bit output registers read +22.50 ps at SS in the ECO's own extraction (run 16's fifth round: -14.17 ps), and its sixth round read +67.70 ps and added no delay cell, so that round has left the flow (Since release 1.1).
- **ECO rounds.** Each round routes every signal net again from its guides (33 to 40 minutes in run 20). In run 20 that routing moved setup at SS by -16.7 to +0.4 ps from a round's last figure and cost up to 32 ps of hold at FF, which the next round repaired; the last round's routing has no round after it, and sign-off read hold +16.1 ps after it. The routing stage's own repair after detailed routing loads both corners, so that the generated clocks' latencies mix: on run 20 it read hold -63.09 ps and took setup from +1.55 to -23.43 ps, which round 1 took back. Dropping it would save about 35 minutes and has not been tried.

## Targets and measured results

Figures are from run 20, the RTL after release 1.1 in floorplan revision 2.1 (runs/20_floorplan_2_1.rst): the partition's `signoff run --record` (recorded in commit `11d4f8e`), the top's `make signoff-top SIGNOFF_ARGS=--record` and `make flat-timing clock-report` on commit `8176db7`. Rows that name run 16 are release 1.1's (runs/16_release.rst) and have not yet run on run 20. The throughput row is the bench's on the current RTL.

| target | limit | measured | run |
|---|---|---|---|
| timeslot throughput (`timeslot_cycles`) | 43,200 core cycles | 32,734 | testbench `test=workload`, `BM_UNITS` = 3 |
| partition cells after synthesis | estimate 26,000, ceiling 52,000 (size check 78,000) | 73,768 (estimate missed, ceiling check passes) | run 20, `signoff run` size |
| top cells, without partitions and macros | estimate 14,000, ceiling 28,000 (size check 42,000) | 33,523 (estimate missed, ceiling check passes) | run 20, `signoff run` size |
| outline, partition / top | 21,200 to 22,300 / 136,400 to 143,400 um2 | 21,843 / 140,654 um2; revision 2.1 22,298 / 142,420 um2 | run 16, `signoff run` goals; run 20, `make check-floorplan` |
| utilization, partition / top | 54% / 52% (within a point) | 54.6% / 52.1%; on the mended RTL in revision 2.1 54.9% / 52.4% | run 16, `make utilization`; run 20, `make check-floorplan` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +49.9 ps, hold +8.6 ps, worst slew 0.259 ns, clock slew 55.6 ps at TT, IR drop 0.16% (run 16, release 1.1: 29 checks, setup +70.3 ps, hold +5.3 ps) | run 20, `signoff run --record` |
| top setup, both modes, every corner, extracted | 0 ps or better | func +25.1 / +258.8 / +355.4 ps at SS / TT / FF (`u_dispatcher/burst_data[112]`); shift +7.02 ns | run 20, `signoff run` slack |
| top hold, extracted | 0 ps or better | +16.1 ps, the worst of both modes and three corners (shift at FF; func +25.0 / +25.9 / +19.8 ps at SS / TT / FF) | run 20, `signoff run` slack |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; slew 0.3152 ns (0.32), clock slew 31.7 ps at TT (60), port skew 81.0 ps at the worst clock, DRC 0 and router clean, LVS, power 89.57 mW | run 20, `signoff run` |
| IR drop, partition / top | 1.0% / 2.0% | 0.16% / 1.11% (VDD), 1.01% (VSS) | run 20, `signoff run` ir |
| clock tree, partition's own | 220 ps planned | 283.2 ps at SS from the partition's pin alone, 43.9 ps of skew (missed; run 16: 260.4 ps) | run 20, `make clock-report` |
| clock insertion and skew | top 350, partitions 595, gates 150, skew 80 / 100 across the domain, lite 420 ps | 12 figures over: top flops 504.5 ps at SS in func (509.1 in shift) and 352.9 ps at FF (354.5), the domain's skew 127.5 ps, `lite_clk` 503.1 ps (506.8 in shift) with 94.4 ps of skew at SS and 94.6 ps at FF; the regional gates 130.2 to 131.3 ps (pass), partitions 420.9 to 422.2 ps with 43.9 ps (pass), top skew over its flops 60.4 ps (pass) | run 20, `make clock-report` |
| flat timing across the hierarchy | 0 ps or better | func setup +25.1 / +355.4 ps at SS / FF, shift +7,024.0 / +7,455.4 ps; hold +24.9 ps at SS and +8.6 ps at FF in both modes (the FF figure inside the partitions, equal to the partition alone); regional gate enables' setup at SS 170.2 / 228.1 / 194.8 / 172.4 ps (`u_eq_gate0` to `3`) | run 20, `make flat-timing` |
| scan chains | balanced, one tree each | partition 1,830 to 1,831 flops in 4 chains, top 518 to 1,142 in 6 chains; the shift simulation passes on both levels (22 chains) | run 16, `scripts/scan_shift.sh` |
| SLVT share | at most 32% of cells | 0% of 333,062 cells | run 16, `make slvt-share` |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | partition 29 of 30 / 18 of 20; top 28 of 30 / 17 of 20 (survivors under What is open) | run 20, `signoff run` mutants |
| line / branch coverage | 90% / 90% | partition 99.5% / 99.0%; top 99.7% / 99.4% | run 16, `signoff run` coverage |
| four-state simulation | no control output unknown after reset | passes | run 16, `scripts/xcheck.sh` on the RTL |
| idle power against full load | at most 15% | 7.07% (4.724 against 66.826 mW, standard cells, 100% of nets traced at both levels) | run 16, `scripts/idle_power.sh` on the routed netlists |

Every miss is listed in `signoff/pending`. Run records are in [runs/](runs/README.rst).

## RTL freeze

The RTL is frozen at commit `3b36055`. After the freeze an RTL change needs a reason from a report, a review or a failing test. Since release 1.1 both levels have changed for four faults, each with a test of the bench that failed before its fix (Since release 1.1, review rows 14, 38 and 39, *Urbanax-EQ specification*, LDL factor): the front-end reset (`c60ae1d`), the FIFO's read side after a core reset with `dfe_clk` stopped (`a7b9020`), the counter and status reads (`e37840d`), and the factor with its row shifts and loading (`e12d93a` to `4d13d1c`), with two follow-ups from run 19 that leave the soft bits unchanged (`ec5e625`, the row shift registered one cycle later for timing, and `db0156a`, the shifts declared packed for sign-off's RTL reader). Before that the partition RTL last changed at `62afc48` (its reset is registered at the edge), and the top four times, each with its reason in doc/design_review.rst or the run records: the lite phase register that replaced the divider's core-side copy (`d2db81c`), the reset synchronizer of the soft_ ports (`d01ba18`), the start of the phase check in simulation (`49c75e0`) and two arrays declared packed so that their netlist bits keep the RTL's indices (`6edc560`, review row 28). Synthesis keeps array registers flat (`--no-implicit-memories`), so sign-off pairs RTL and netlist registers by name. Coverage of lines and branches is above 90% and runs in CI with the bench.

The outlines of floorplan revision 2.1 are fixed in the flow (doc/plan.rst, Floorplan). Utilization under the plan's definition (standard cells plus SRAMs over the core less the partition footprints, at the floorplan with the synthesized netlist) on run 20 (`make check-floorplan-partition`, and the same check on a trial floorplan of the top):

| level | cells | SRAMs | core | utilization | target |
|---|---|---|---|---|---|
| partition | 9,741.6 um2 | 2,106.7 um2 | 229.176 x 94.230 um | 54.9% | 54% |
| top | 4,697 um2 | 22,344 um2 | 475.200 x 296.190 um, 51,556 um2 beside the partitions | 52.4% | 52% |

The plan's size is corrected to the measured one: about 70,000 cells a partition and 32,000 at the top, against the estimates of 26,000 and 14,000 (doc/plan.rst, Sizes).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the arithmetic, floorplan, clock and power plans.
- [doc/interface.rst](doc/interface.rst): ports, registers, stream formats, framing, resets and scan chains.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them.
- [doc/verification.rst](doc/verification.rst): the testbench runs and the four-state simulation.
- [doc/integration.rst](doc/integration.rst): the integration notes and the hand-off views.
- [doc/release.rst](doc/release.rst): the release notes of releases 1.1 and 1.0.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog 13 (`/usr/local/bin`, for the four-state simulation) and Python 3 with NumPy.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, `signoff run --only lock,design,bench,coverage,mutants`, partition placement, floorplan check, early sign-off of both levels |
| `make bench` | the twelve testbench runs in Verilator |
| `make test` | lock, design, bench, coverage and mutants through `signoff` |
| `make final-partition`, `make final-top` | the flow to GDS at each level (the top first builds the partition and its views, repairs slew, setup and hold on its global routes before detailed routing with `make grt-repair-top`, and runs `make eco-top` on its routed database) |
| `make signoff` | both levels' whole sign-off runs and the project's own checks: scan shift at both levels, four-state simulation, idle power, flat timing, clock report, SLVT share, utilization; it fails while the clock report fails (see above) |
| `make handoff` | the hand-off views of both levels into build/handoff (doc/integration.rst) |
| `make tree-trial-partition` | the clock tree trials on the placed partition |
| `make tree-trial-top` | the top's tree on its placed database, routed globally and balanced, with the budget table of both modes at SS |
| `make cases` | regenerates the test bursts in `tests/cases/bursts` from the reference model |
| `make model` | the whitening gain study of the reference model |

In run 16, at eight flow threads, the partition took 2 hours 10 minutes from synthesis to GDS, of which detailed routing 94 minutes; the top's routing stage took 85 minutes (9.6 GB) and each of the six ECO rounds 43 to 55 minutes, about 2 minutes a step for its extraction and repair and about 37 minutes to route its changed nets again, most of it in the router's passes over the whole die. The table under Release 1.1 gives every part.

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
