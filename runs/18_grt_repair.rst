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

Routing and the rounds after it
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - routing stage (``5_2_route``)
     - 87.8 min (13:20 to 14:48), 10.5 GB
     - detailed routing 3,465 s (run 16: 2,737 s, with about 2,000 fewer cells), no violations; on its extracted routes with both corners loaded setup +8.15 ps and hold -72.27 ps (run 16: -32.7 and -264.3 ps); its repair found no setup miss, put one hold cell in and left -51.0 ps at ``u_axi_regs/axi_rdata[1]``, where the corners mix ``lite_clk``'s latency, and routed 135 changed cells again
   * - the routing stage's result, one corner a session (analysis, extracted in a session of its own)
     -
     - setup +5.25 ps at SS; hold +3.21 ps at FF, +14.51 ps at TT; shift hold -6.52 ps at FF (``u_dfe_ingest/discard_increment[13]``); 28 slew misses at SS, the worst 407 ps against 320
   * - ECO round 1
     - 38 min
     - shift hold +3.29 to +30.43 ps (2 hold cells, 70 cells changed); function with both corners loaded setup -85.18 to +5.04 ps, hold -51.44 to +20.00 ps, 24 buffers on 65 slew misses; 2,556 nets, the die routed again from its guides
   * - ECO round 2
     - 28 min, of which 21 routing
     - setup at SS -54.17 to +20.14 ps (2 hold cells taken out, 81 cells changed); shift hold -8.86 to +28.30 ps (5 hold cells, 16 cells changed with their neighbours' legalization); hold at FF +1.58 to +20.14 ps (5 hold cells, 68 cells changed); at TT +22.52 ps, none; setup check +22.04 ps, none
   * - ECO round 3
     - stopped after 2 min
     - signal 11 in the setup step (below)

In run 16 the same stages read setup -115.4 ps and shift hold -79.0 ps at the start of round 1, and round 2 put 455 cells on shift hold and 129 on setup and slew (runs/16_release.rst, Flow); here round 1 put 2 hold cells on shift hold, and round 2 changed 165 cells in all.

The third round's crash
~~~~~~~~~~~~~~~~~~~~~~~

The third round's setup step (``eco_timing.tcl`` on round 2's routed result, setup +19.00 ps at SS against a margin of 20 ps) ended on signal 11 in ``repair_timing -setup``: ``grt::GlobalRouter::addDirtyNet`` called from ``odb::dbInst::swapMaster`` by the resizer's first move, a VT swap of ``u_dfe_ingest/wire12982`` (``BUFx2``), a wire buffer of round 1 whose nets have their guides and routed wires. Read in an analysis folder:

- the step, run again on the same database and parasitics, stopped at the same move;
- with VT swaps skipped it stopped at the next move of the same kind, a size-up of the same cell;
- with the parasitics' source set to placement just before the repairs it stopped the same way;
- a cell swapped by hand through the database, after the parasitics and constraints were read, passed;
- with the incremental global router's window opened before the repairs, as the first round's function session (``eco_route.tcl``) has always opened it and as the sessions on the global routes open it, the step repaired its endpoint (+19.00 to +21.55 ps, one VT swap) and wrote its database.

The resizer therefore meets the global router through a callback that the session had not set up; the OpenROAD source is not on this machine, so the callback's origin was not read further. Commit ``c070aa3`` opened the window in every step of a round (``eco_timing.tcl``). Round 2, run again with it, stopped at once on ``GRT-0703`` (no routing segment at the pin) in ``remove_buffers``, which takes out the hold cells that routing made setup-critical: on routed wires that removal cannot run inside the window. Commit ``933109f`` opens the window on a routed database after that removal, ahead of the setup step's repairs and at the start of the other steps. Trials on round 2's inputs with it: the setup step ended with setup -54.17 to +20.14 ps and the same 81 cells as without the window, and the shift and FF hold steps on its result ended normally (9 and 5 hold cells). Round 2's first result, on which the third round had stopped, was removed when round 2 began again, so the crash itself was not run again with the last change.

On the global routes the steps open the window ahead of any change, as in commit ``c2f4a42``, so that stage's sessions run the same commands as before. The stamps of the repair stage, of the routing stage and of round 1, none of which runs a step of ``eco_timing.tcl`` on a routed database, were therefore adopted for the new inputs after each change (``STAMP_ADOPT=1``, after their stamps were removed), and round 2, whose routed steps the change reaches, ran again with the rounds after it. A build from a clean checkout runs all of them.

The rounds after the fix
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - ECO round 2, again
     - 16:47 to 17:15
     - the same figures and cells as its first run (setup -54.17 to +20.14 ps, shift -8.86 to +28.30 ps, FF +1.58 to +20.14 ps, TT +22.52 ps, check +22.04 ps); 312 nets routed again
   * - ECO round 3
     - 17:15 to 17:37
     - setup at SS +19.33 to +21.69 ps (2 cells); shift hold +17.70 ps, nothing changed; hold at FF +19.02 to +20.14 ps (1 hold cell); TT +34.80 ps, none; check +21.68 ps, none
   * - round 3's routed result, one corner a session (analysis, extracted in a session of its own)
     -
     - setup +21.88 ps at SS; hold +20.14 ps at FF and +34.80 ps at TT; shift hold +19.28 ps at FF; one slew miss at SS, ``place9161/Y`` at 336.7 ps against 320
   * - ECO round 4
     - 17:37 to 17:57
     - port skew: no ``lite_clk`` port register out of its window, nothing changed; setup step +21.88 ps, one cell (the slew pin); shift +18.98 ps, FF +20.14 ps, TT +34.80 ps, check +21.58 ps, nothing changed; 2 nets routed again
   * - ECO round 5 (setup margin 40 ps, as set for run 16)
     - 17:57 to about 18:20
     - setup step: 18 hold cells within 40 ps of setup taken out, setup +21.88 to +42.09 ps; shift hold then -12.71 to +25.38 ps (5 hold cells); hold at FF +16.05 to +20.15 ps (1 hold cell); TT +29.74 ps, none; check +42.10 ps, none; 96 nets routed again
   * - ECO round 6
     - about 18:20 to 18:31
     - port delay: setup at the soft-bit output registers +67.70 ps, so no delay cell went in; setup +42.09 ps, shift hold +18.98 ps before the lite tree's scan delay was counted and +27.20 ps after, hold +20.14 ps at FF and +34.80 ps at TT, check +42.09 ps: no cell changed in any step, so the round kept its input's routes and did not run the detailed router

From round 2 on, each round starts within a picosecond or two of its margins (20 ps of setup and hold, 25 of shift hold) and changes one to three cells, and each such change costs a detailed routing over the whole die (about 21 minutes here); round 4 changed one cell. Round 5 raises the setup margin to 40 ps, as run 16 needed after routing took about 20 ps from its rounds' figures, and so takes 18 hold cells out and puts 6 back; where routing moved setup by less than 3 ps from one round's check to the next round's start (rounds 2 to 4), that margin buys churn, not slack. After round 3 the only miss that sign-off's limits would see is one slew pin. The soft-bit output registers, whose setup from ``soft_ready`` the sixth round of run 16 had to make up by delaying their clock, read +22.50 ps at SS there (``soft_data[31]``), with the handshake logic beside the port (runs/17_skid_region.rst).

The clock report counts flops
-----------------------------

The specification's insertion targets name the top's and the partitions' flops, and the plan clocks the ring SRAMs about 60 ps ahead of the top flops (doc/plan.rst, Clock). The report of release 1.1 counted the SRAMs' clock pins with the flops, so their planned lead entered the top's skew. With this record's commit, ``scripts/clock_report.py`` gives insertion and skew over the flops of each region, shows each SRAM's lead over its region's mean flop latency on a row of its own, and keeps the spread of flops and SRAMs together as a row without a limit; a clock pin that is neither a register's ``CLK`` nor an SRAM's ``clk`` stops the report. Given a sinks list with one pin ``u_ring0/u_ram/CLKB`` added, it failed with that message and exit status 1.

Read again with it, run 16's timing sessions give 10 figures over instead of 12 (runs/16_clock_report_flops.txt): top skew over the flops is 54.7 ps and passes; the domain's skew over the flops is 105.8 ps (100), from the latest top flops at 461.5 ps to the earliest partition flops at 355.7 ps. The SRAM rows show what the old count hid: ``u_ring0`` and ``u_ring1`` lead the top flops' mean by 84 ps, the other six by 1 to 7 ps, against the plan's 60. The balancing pads an SRAM's clock only where it is early (``clock_balance.tcl``), so the six SRAMs whose taps are late keep no lead. ``signoff/pending`` gives these figures.

Power in the project's build folder
-----------------------------------

Run 16 left open why a sign-off of the fifth round's database in the project's build folder read 48.9 mW against the release build's 88.2 mW. The two runs' ``power`` folders hold identical Liberty views of the macros, and in both instance tables the four partitions read zero, so their power is added from elsewhere. The difference is in the macros' figure alone (44.40 against 83.63 mW), and the 39.23 mW between them is four times the partition's own power in the release build's partition sign-off (9.808 mW). In the project's build folder no sign-off run had judged the partition's GDS at the time (that run's ``levels`` check failed with "no run of its own has judged this GDS"), so the top's power counted the partitions as nothing. It is not a difference in the design.
