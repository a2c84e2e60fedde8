Run 18: repair on the global routes, ahead of detailed routing
===============================================================

Run 18 takes run 17's top (commit ``96971fd``: the soft-bit skid registers in the output registers' column) on from its global routes, in the project's own build folder at eight flow threads, with the flow of commit ``c2f4a42``. The stamps kept the partition and the top's stages up to global routing, which ran in run 17 with unchanged inputs. Figures are at SS in function unless named.

Why
---

In run 16 the routing stage repaired setup on the global routes and left hold to the detailed routes, and six ECO rounds followed, each of which routed its changed nets again over the whole die (about 37 of its 43 to 55 minutes). Most of what they repaired could be seen before detailed routing (runs/16_release.rst, Flow): the first round put 785 cells on shift hold, the second 455 more and 129 cells of setup and slew, the later rounds hold cells that routing had made setup-critical and repeaters on long wires. Run 16's route stage itself reached detailed routing with hold at -284.8 ps on its global routes.

Hold was not repaired on the global routes because, with the global routes as the resizer's live source of parasitics, each hold buffer took an incremental route and a legalization (80 of about 2,000 endpoints took 15 minutes in an earlier run). Placement estimates do not serve either: on run 17's global-routed database they read hold -405.1 ps and setup -375.2 ps at SS, against -317.6 and -79.5 ps from the global routes, because the clock nets' estimate from placement is far from their routes.

The stage
---------

``OpenROAD``'s ``estimate_parasitics -global_routing -spef_file`` writes the global routes' estimate as a parasitics file. Read over the placement estimate, it gives the same slack as the live global-route estimate (hold at FF -205.25 against -206.33 ps, setup +374.45 against +370.65 ps on run 17's database), and the resizer then estimates only the nets that it changes, from placement, without routing each one. That is how the ECO sessions already read their extracted parasitics (``eco_timing.tcl``), so the new stage runs the ECO round's own steps on the global routes:

- ``grt_setup.tcl``: the routing stage's former repair of slew and setup on the global routes (``repair_design`` on the placement estimate, then ``repair_timing`` with every move), in a fresh session on the balanced global routes, which are kept as ``5_1_grt_balanced.odb``.
- ``TOP_ECO2_STEPS`` through ``eco_timing.tcl``, one session a step, each on the estimate of the step before's global routes (``eco_extract.tcl`` with ``ECO_PARASITICS=global_routing``): setup and slew at SS with wires of more than 60 ps on paths short of setup split, hold in shift between the trees and at the ports with the lite tree's scan delay, hold at FF and at TT alone with the nets critical at SS held, and setup once more. Each step routes the nets that it changed again globally in its own session (``global_route -start_incremental`` before its first change, ``-end_incremental`` after legalizing).
- The result takes the global routing's name, so that the routing stage reads it. The routing stage's hook before detailed routing (``route_repair.tcl``) now only sets the session up for the repair after detailed routing (``route_env.tcl``, shared with ``grt_setup.tcl``).

Two changes to the rounds after routing come with it. A round whose sessions change no net writes its input's routes unchanged and does not run the detailed router (``eco_reroute.tcl``), so a round that has nothing left to do costs its timing sessions only. The sixth round puts its delay cells below the soft-bit registers' local buffers only where setup at those registers is short (``eco_port_delay.tcl``). Trials of both on run 16's routed databases in an analysis folder: on the fifth round's routes (setup -14.17 ps at the registers) the sixth round placed its two cells as in run 16; on the sixth round's (+16.45 ps) it placed none; a reroute with an empty list of nets wrote its input unchanged.

Results on the global routes
----------------------------

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - changes
   * - ``grt_setup.tcl`` (SS and FF loaded)
     - setup -79.52 ps
     - setup +6.44 ps
     - ``repair_design``: 2 buffers on 3 slew misses; ``repair_timing``: 85 endpoints, 9 buffers removed, 37 cells resized
   * - setup step (SS)
     - setup +17.25 ps, hold -315.4 ps
     - setup +25.14 ps, hold at SS +20.00 ps
     - one repeater on an 87.3 ps wire, 117 buffers on 154 slew misses, 12 repeaters along slew misses, 49 hold buffers; 401 cells
   * - shift hold (SS and FF)
     - hold -110.46 ps
     - hold -10.18 ps
     - six delay cells on the lite mux's scan input, 325 hold buffers on 172 endpoints; 1,009 cells
   * - hold at FF
     - hold -37.92 ps
     - hold -6.72 ps
     - 1,627 hold buffers on 1,678 endpoints; 3,335 cells
   * - hold at TT
     - hold +23.92 ps
     - unchanged
     - none
   * - setup check (SS)
     - setup -146.83 ps, TNS -933.8 ps
     - setup +21.45 ps
     - one repeater on an 83.4 ps wire; 41 cells

The stage took 13.5 minutes (13:06:41 to 13:20:12 by its files): 3.9 minutes for ``grt_setup.tcl`` and 1.5 to 2 minutes a step, each with its estimate session.

The hold step at FF took setup at SS from +25.1 to -146.8 ps, although the nets of paths within 150 ps of setup at SS were held: an ``HB4xp67`` adds about 105 ps at SS and some paths got two. The setup check restored +21.45 ps with 41 cells, without taking hold cells out. With both corners loaded, as the routing stage loads them, the same database reads setup -17.38 ps (``u_partition1/result_valid`` to the skid registers, through two hold cells) and hold -67.2 ps; the routing stage's session mixes the corners' latencies on the generated clocks (the partitions' ``eq_clk`` gates and ``lite_clk``), which the single-corner sessions do not.

The clock report counts flops
-----------------------------

The specification's insertion targets name the top's and the partitions' flops, and the plan clocks the ring SRAMs about 60 ps ahead of the top flops (doc/plan.rst, Clock). The report of release 1.1 counted the SRAMs' clock pins with the flops, so their planned lead entered the top's skew. With this record's commit, ``scripts/clock_report.py`` gives insertion and skew over the flops of each region, shows each SRAM's lead over its region's mean flop latency on a row of its own, and keeps the spread of flops and SRAMs together as a row without a limit; a clock pin that is neither a register's ``CLK`` nor an SRAM's ``clk`` stops the report. Given a sinks list with one pin ``u_ring0/u_ram/CLKB`` added, it failed with that message and exit status 1.

Read again with it, run 16's timing sessions give 10 figures over instead of 12 (runs/16_clock_report_flops.txt): top skew over the flops is 54.7 ps and passes; the domain's skew over the flops is 105.8 ps (100), from the latest top flops at 461.5 ps to the earliest partition flops at 355.7 ps. The SRAM rows show what the old count hid: ``u_ring0`` and ``u_ring1`` lead the top flops' mean by 84 ps, the other six by 1 to 7 ps, against the plan's 60. The balancing pads an SRAM's clock only where it is early (``clock_balance.tcl``), so the six SRAMs whose taps are late keep no lead. ``signoff/pending`` gives these figures.

Power in the project's build folder
-----------------------------------

Run 16 left open why a sign-off of the fifth round's database in the project's build folder read 48.9 mW against the release build's 88.2 mW. The two runs' ``power`` folders hold identical Liberty views of the macros, and in both instance tables the four partitions read zero, so their power is added from elsewhere. The difference is in the macros' figure alone (44.40 against 83.63 mW), and the 39.23 mW between them is four times the partition's own power in the release build's partition sign-off (9.808 mW). In the project's build folder no sign-off run had judged the partition's GDS at the time (that run's ``levels`` check failed with "no run of its own has judged this GDS"), so the top's power counted the partitions as nothing. It is not a difference in the design.
