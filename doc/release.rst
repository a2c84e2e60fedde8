Release 1.1
===========

Release 1.1 of Urbanax-EQ is the commit tagged ``v1.1``, which added this section. Its RTL, constraints, flow and sign-off configurations are those that built run 16, and the released design rebuilds from this tag: ``make -j2 signoff`` on a clean checkout with an empty ``build/`` runs the whole flow of both levels and every check.

Verdicts
--------

From run 16, one ``make -j2 signoff`` from a clean checkout, resumed across sessions by the stages' stamps (runs/16_release.rst, and the README's table of parts and times):

- ``eq_partition``: SIGNOFF PASS, 29 checks (setup +70.3 ps, hold +5.3 ps, clock slew 49.6 ps at TT, IR drop 0.14%, mutants 30 of 30).
- ``urbanax_eq``: SIGNOFF PASS, 30 checks, ``lock`` and ``record`` (20 of 20) among them (setup +16.5 ps at SS, hold +18.6 ps, slew 0.3162 ns against 0.32, DRC and router clean, LVS, IR drop 1.02%).
- Own checks: scan shift at both levels (22 chains), the four-state simulation, idle power (7.07%), SLVT share (0%), utilization (52.1% and 54.6%) and flat timing (setup +19.6 ps, hold +5.3 ps) pass. The clock report fails 12 figures against the specification's clock targets (Known misses), so ``make signoff`` ends with an error from the clock report alone, as in release 1.0.

Release 1.1 is therefore not signed off. That takes SIGNOFF PASS at both levels and every own check passing in one ``make signoff``, and the clock targets stay listed in ``signoff/pending``.

A second ``make -j2 signoff`` on commit ``c4cd5fc`` in the same clone and build folder, right after the first ended, reported every stage, view and check of both levels with its inputs unchanged, ran none, and gave the kept verdicts again, ending on the clock report as the first did, in 40 s. The commits after ``c4cd5fc`` change only records and documents, which no stage reads; ``STAMP_PREVIEW`` on the release commit lists no stage to run.

What changed from release 1.0
-----------------------------

- Clock revision 3 at the top (doc/plan.rst, Clock plan): the levels below the hub are the project's own (``flow/urbanax_eq/clock_levels.tcl``), an inverter trunk from the ``core_clk`` pin to the hub with a stage a side at the crossing, ``ICGx8DC`` regional gates, a local buffer level for the ungated registers, and the tree builder is not run at the top. The trunk and the upper clock nets use the rule ``clock_trunk`` on M6 and M7 (32 nm wide, 64 nm apart; the kit has no legal wire between 32 and 160 nm). The four enable registers of the regional gates are in the hub, and the soft-bit port registers at the band's east end by a placement region. The partition's tree stays the tree builder's (two trials of planned partition levels, 261.1 and 276.0 ps, did not reach the 200 ps asked).
- ``make tree-trial-top`` and ``make tree-trial-partition`` print the budget table of the planned trees on the placed databases (runs/14_top_tree_trial.txt, runs/14_partition_tree_trial.txt).
- Global routing sees each partition's abstract only (``grt_partitions.tcl``), so the nets between the horizontal channel and the band cross the partitions on M7 in place of going round them on M2 and M3.
- The routing stage's repair on the extracted routes makes no gate clones, pin swaps or buffer removals on a routed database (release 1.0's clean rebuild crashed four iterations after a clone with the incremental router open), and keeps the global routes, routing only the changed nets again.
- The flow's stages, views, ECO rounds, sign-off runs and own checks redo themselves when their inputs' content changes, not their dates (``scripts/stage_stamp.py``, ``flow/stamps.mk``); a kept verdict is returned again, and a failed one still fails.
- Six scripted ECO rounds follow routing (``make eco-top``): hold in shift; setup, slew and hold in function at each corner in sessions of one corner each; repeaters on slow routed wires and on slew misses; the port skew of the ``lite_clk`` reset synchronizer; and a delay cell on the clock of the soft-bit output registers (runs/16_release.rst).
- Tests for the seven survivors of release 1.0's mutant draw, with corner bursts from the reference model (doc/verification.rst), and review rows 20 to 24 with their trials and runs (doc/design_review.rst).

Known misses
------------

- The specification's clock insertion and skew targets, which the project's clock report measures on the routed top: at SS the top registers are reached at 461.5 ps against 350 with 113.5 ps of skew against 80 (100 across the domain), and ``lite_clk`` at 495.8 ps against 420 with 95.6 ps of skew against 80 (97.0 ps at FF), 12 figures in both modes (runs/16_clock_report.txt; run 14: 21, run 13: 30). The regional gates (130.8 to 131.8 ps against 150) and the partitions pass. The row ``clock/urbanax_eq`` of ``signoff/pending`` gives the attempts of clock revision 3 and their cause with run 14's figures; changing it changes an input of both sign-off runs, so run 16's figures are in its record and the README.
- The partition's own tree takes 260.4 ps at SS from its pin, against the 200 ps that revision 3 asks (220 ps in the plan's budget).
- The collector's handshake logic is placed about 170 um from its port and its output registers; the sixth ECO round delays those registers' clock to make up for it.
- The flow needs six ECO rounds after routing, each of which routes its changed nets over the whole die; what rounds 2 to 5 repair is not yet done ahead of detailed routing.

Release 1.0
===========

Release 1.0 of Urbanax-EQ is commit ``fd930c7`` (tag ``v1.0``), the commit that added this note. Its RTL, constraints and flow are those that built the databases with SIGNOFF PASS at both levels: the partition of run 10 and the top of run 13 (runs/README.rst). The flow's last change before the release is the fourth ECO round at the top (commit ``d08436c``); the commits after it carry only the runs' records and documents.

What it contains
----------------

- The RTL of the top level and the equalizer partition (``rtl/``), frozen at commit ``3b36055`` with the later changes that the README lists.
- The testbench, the reference model and its test bursts (``tb/``, ``model/``, ``tests/``).
- The constraints of both levels in both modes (``constraints/``), the flow hooks and ECO scripts (``flow/``) and the sign-off configurations (``signoff/``).
- The project's own checks (``scripts/``): scan shift, four-state simulation, idle power, flat timing, clock report, SLVT share, utilization and the floorplan check.
- ``make handoff``, which writes the integration views into ``build/handoff`` from the final databases (doc/integration.rst). No generated file is committed.

Verdicts
--------

``signoff run --release`` on the final databases of this commit's flow:

- ``eq_partition``: SIGNOFF PASS, 29 checks passed, among them ``record``, which compared the figures with run 10's recorded ones (``build/signoff/release_partition``).
- ``urbanax_eq``: SIGNOFF PASS, 30 checks passed, among them ``record``, which compared the figures with run 13's recorded ones (``build/signoff/release_top``).

The parts of ``make signoff`` were run one by one on the same databases: both levels' whole sign-off runs (the partition's recorded on run 10, the top's recorded on run 13, and both again with ``--release``), scan shift at both levels (pass, 22 and 4 chains), the four-state simulation (pass), idle power (7.64%, pass), flat timing (pass), SLVT share (0%, pass), utilization (52.1% and 54.6%, pass) and the clock report (fails 30 figures, below). ``make signoff`` therefore ends with an error, from the clock report alone, and release 1.0 is not signed off.

The recorded runs behind the README's figures are the partition's of run 10 and the top's of run 13 (``runs/signoff.csv``), the top's on the same partition files.

Known misses
------------

The clock report, one of the project's own checks, fails 30 figures against the specification's clock limits (insertion and skew of ``core_clk`` and ``lite_clk``): the top tree reaches its registers at 607.4 ps at SS against 350 ps, the regional gates at 275.3 to 279.0 ps against 150 ps, ``lite_clk`` at 590.0 ps against 420 ps, skew across the ``core_clk`` domain is 124.0 ps against 100 ps, and the partition's own tree takes 260.4 ps against the 220 ps that the plan allots it (runs/13_clock_report.txt). Sign-off's clock checks pass at both levels, and every timing check passes with these trees. The row ``clock/urbanax_eq`` of ``signoff/pending`` gives the attempts (runs 8, 9 and 10, and the ECO rounds of runs 11 to 13) and the next step.

Rebuilding from the checkout
----------------------------

A ``make signoff`` from a clean checkout of commit ``584a938`` (this release and its records), with ``build/`` empty, rebuilt the partition exactly and failed at the top:

- The partition's flow took 3,701 s. ``signoff run`` gave SIGNOFF PASS with 29 checks and ``record`` 17 of 17 (setup +70.3 ps, hold +5.3 ps, 71,327 cells, as run 10). Scan shift, the four-state simulation and utilization passed on it.
- The top's routing stage crashed. Its own repair on the extracted detailed routes (``route_eco.tcl``) read setup -60.9 ps and hold -385.8 ps, against run 10's -17.4 and -357.6 ps, ran ``repair_timing -setup`` with ``global_route -start_incremental`` open, cloned one gate near iteration 22, and OpenROAD ended on signal 11 at iteration 26, 30 minutes into the stage. The top had no GDS, so its sign-off, scan shift, idle power, flat timing, clock report and SLVT share did not run.
- The top of run 10 read run 9's partition views up to detailed routing, and runs 11 to 13 continued from its database. No committed path of ``make`` leads to run 13.

The partition of release 1.0 therefore rebuilds from its checkout with SIGNOFF PASS, and its top does not. The top's verdicts above stand for the recorded databases of run 13 only.
