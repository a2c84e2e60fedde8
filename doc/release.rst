Release 1.0
===========

Release 1.0 of Urbanax-EQ is commit ``fd930c7`` (tag ``v1.0``), the commit that added this note. Its RTL, constraints and flow are those that built the signed-off databases: the partition of run 10 and the top of run 13 (runs/README.rst). The flow's last change before the release is the fourth ECO round at the top (commit ``d08436c``); the commits after it carry only the runs' records and documents.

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

The parts of ``make signoff`` were run one by one on the same databases: both levels' whole sign-off runs (the partition's recorded on run 10, the top's recorded on run 13, and both again with ``--release``), scan shift at both levels (pass, 22 and 4 chains), the four-state simulation (pass), idle power (7.64%, pass), flat timing (pass), SLVT share (0%, pass), utilization (52.1% and 54.6%, pass) and the clock report (fails 30 figures, below). ``make signoff`` therefore ends with an error, from the clock report alone.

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

The partition of release 1.0 therefore rebuilds and signs off from its checkout, and its top does not. The top's verdicts above stand for the recorded databases of run 13 only.
