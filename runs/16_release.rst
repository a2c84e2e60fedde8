Run 16: a legal clock rule and repeaters on the routed slew misses, from a clean checkout
=========================================================================================

Run 16 is the second ``make -j2 signoff`` of the whole design from a clean checkout, in the same clone and build folder as run 15. It started on commit ``618623f`` and, once its routing stage had ended, went on from the first ECO round on commit ``127a58b``, whose only change is the ECO's setup step (``flow/urbanax_eq/eco_timing.tcl``); the stamps kept every stage up to routing, since none of their inputs differ between the two commits. In the next session it went on from the fifth round, and after that round's result missed setup, from the sixth round on commit ``c4cd5fc``, which adds that round and keeps every earlier stage's inputs. It ended with SIGNOFF PASS at both levels. Figures are at SS in function unless named.

What changed from run 15
------------------------

The clock rule
~~~~~~~~~~~~~~

Run 15 failed DRC at 223 places and routing at two, all on the non-default rule of the trunk and the upper clock nets, which was 64 nm wide with 64 nm of spacing on M6 and M7 (runs/15_release.rst, The M6 spacing misses). Commit ``618623f`` keeps the minimum width and twice the signal spacing: 32 nm wide, 64 nm apart (``flow/urbanax_eq/clock_trunk.tcl``).

- The kit has no wire between 32 and 160 nm on these layers: the LEF's width table lists 32, 160, 288, 416 and 544 nm, and the deck forbids an even multiple of 32 nm in the layer's own direction. The plan's double width (64 nm) is therefore not a legal wire.
- The first legal wider wire, 160 nm, would need 72 nm to its neighbours by the LEF's spacing table, and takes five of M6's 64 nm tracks. M6 is the only layer on which a horizontal wire crosses a ring SRAM (the SRAMs obstruct M1 to M4, and M5 and M7 are vertical), and the ring read nets already fill it there (see below).
- At 32 nm the LEF asks 32 nm of spacing, so the rule's 64 nm is above every value of the table, corners included, and the corner case where the router held a wide wire to the rule's spacing instead of the LEF's 72 nm cannot arise. Each clock wire keeps one free track on each side.
- The rule's width was the only part of the tree that the change touched; the tree stage's levels, taps and buffers are those of run 15.

Repeaters on routed slew misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 15's three slew misses (0.381, 0.369 and 0.358 ns) were all ring read nets from the channels beside the ring SRAMs to the dispatcher in the hub. Their routes, read from the routed database: ``net9622``, from a ``BUFx24`` at (141.3, 275.1) um to a load at (223.1, 275.1) um, 82 um apart, had 97 um of M2 and 135 um of M3 and only 21 um above M3; it ran down the channel to the strip under the band, east under ``u_ring3``'s SRAM and up again. The SRAM obstructs M1 to M4, and a horizontal wire can cross it only on M6, which the router had filled there, so these nets went round on the resistive lower layers. ``repair_design`` judges a net by a straight Steiner tree, finds no need of a buffer, and the upsizing step has nothing to size (``BUFx24`` is the largest buffer, and ``OA21x2`` is not a buffer).

Commit ``127a58b`` adds a step to the ECO's setup sessions (``eco_split_slew_wires`` in ``eco_timing.tcl``): each net that still misses slew after ``repair_design`` and the upsizing gets a repeater (``BUFx6f``) that drives its missing loads alone, placed at the point of the net's routed wire that lies farthest from both the driver and the first missing load, which on such a detour is the far side of the detour and on a straight wire its middle.

Trial, before the change was committed: the step, a routing of the changed nets and a slew report, run on run 15's fifth-round routed database in the project's own build folder. The step put the three repeaters at (182.8, 204.6), (192.0, 206.1) and (191.3, 206.7) um, in the strip under the band, and after the nets were routed again and extracted, ``report_check_types -max_slew`` at SS listed no pin, with setup +8.95 ps and hold +59.3 ps at SS. This is the ECO's own reading, not sign-off's.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - floorplan, placement
     - kept from run 15
     -
   * - tree (``4_1_cts``)
     - 6 min 44 s
     - 39 gates and local buffers, 336 leaf buffers, 17 taps, as run 15
   * - global route and balancing (``5_1_grt``)
     - 12 min 34 s
     - no overflow; M7 used 1.04% of 2,306,359
   * - routing stage (``5_2_route``)
     - 85 min 20 s, 9.4 GB
     - before the router: setup -2.13 ps on global routes (run 15: -22.1 ps); detailed routing 2,737 s, no violations; on the extracted routes setup -32.7 ps and hold -264.3 ps; the stage's own repair and routing 2,122 s
   * - ECO round 1
     - 49.2 min
     - shift hold -79.0 to +30.2 ps (785 cells); function setup -115.4 to +9.5 ps, hold -55.5 to +7.8 ps; 9,348 nets routed again
   * - ECO round 2
     - 49.1 min
     - setup -132.0 to -0.7 ps, with slew repeaters on ``ring_half_data[497]``, ``net9602`` and ``net9712`` (129 cells); shift hold -18.7 to +25.1 ps (455 cells); hold at FF -8.2 to +20.3 ps (54 cells); hold at TT +5.2 to +29.0 ps (none); check +23.8 to -2.7 ps (14 cells)
   * - ECO round 3
     - 43.9 min
     - setup -17.3 to -10.6 ps, one repeater on a wire of 60.6 ps; shift hold -8.5 to +27.3 ps; hold at FF +15.9 to +20.0 ps; at TT none; check -4.1 to -1.3 ps
   * - ECO round 4
     - 54.7 min
     - port skew: 6 cells; setup -13.9 to -8.4 ps (4 cells); shift hold -8.6 to +27.3 ps; hold at FF +18.0 to +20.1 ps; at TT none; check -13.8 to -8.4 ps (no change)
   * - ECO round 5
     - 43.1 min (run again from its start in the next session)
     - setup -10.7 to -5.3 ps (7 hold cells taken out, repeaters on three dispatcher wires of 60.9 to 82.6 ps; 28 cells); shift hold -8.3 to +27.3 ps (12 cells); hold at FF +19.3 to +20.1 ps (2 cells); at TT none; check -15.1 to -9.6 ps (3 cells)
   * - ECO round 6 (commit ``c4cd5fc``)
     - 53 min
     - port delay: 2 cells, setup -14.2 to +17.6 ps (new nets from placement); setup +8.0 to +12.8 ps (3 hold cells taken out, 10 cells); shift hold -10.2 to +27.5 ps (8 cells); hold at FF +20.1 ps and at TT +35.1 ps (none); check +8.3 to +11.8 ps (2 cells); 48 nets routed again. On its routed result, extracted in an ECO session: setup +16.45 ps at SS, hold +20.07 ps at FF, shift hold +19.13 ps, no slew or capacitance miss

Each round's figures are the ECO's own, on the routed database of the round before, with the nets that its earlier steps changed estimated from placement. Each round spends about 37 minutes routing its changed nets again, since the detailed router works over the whole die.

Stamps
------

The run's log shows each stage decided by its inputs' content: on commit ``618623f`` the top's floorplan and placement were kept ("inputs unchanged") and the tree stage ran with the reason "flow/urbanax_eq/clock_trunk.tcl changed", and every later stage after it; on commit ``127a58b`` the tree, global route, routing and the first ECO round were kept and the second round ran first with no stamp (it had been stopped at its start to change commits), the third with the reason "flow/urbanax_eq/eco_timing.tcl changed"; on commit ``c4cd5fc`` rounds 1 to 5 were kept and the sixth ran with no stamp, then finish with the reason "urbanax_eq/eco5 removed, urbanax_eq/eco6 added". The four-state simulation ran again because ``config.mk`` had changed. The partition's sign-off, its scan shift and the four-state simulation were given again from their stamps.

A probe on the second round's database
--------------------------------------

To read the new clock rule and the slew step before the end of the run, the second round's routed database (``5_2_route_eco2.odb``) was copied into the project's own build folder and taken through fill, finish and the GDS merge at four threads, and ``signoff run signoff/urbanax_eq.toml --only drc,routing,electrical,slack`` ran on it (the verdict is SIGNOFF FAIL on slack, with every other check not run; the rounds after the second were not in this database):

- electrical: PASS, 13 of 13 items; no slew miss (run 15: 3 pins).
- routing: PASS, 5 of 5 items; no M6 spacing violation (run 15: 2).
- drc: PASS, 3 of 3 items, 3,869 s over 288 windows (run 15: 217 ``M6.W.3`` and 6 ``M7.W.3``).
- slack: 37 of 39 items; setup -17.3 ps at SS in func on 32 endpoints (``soft_ready`` to the soft-bit registers) and hold -19.4 ps at FF in shift on 6 endpoints in ``u_dfe_ingest``, the misses that rounds 3 to 5 repair in the ECO's own figures (round 3's shift step reads -8.5 to +27.3 ps).

The fifth round's result
------------------------

The fifth round ran from its start in the next session (the stop had left it without a stamp), on commit ``127a58b``, and then finish (8 minutes) and the GDS merge. Its routed result, extracted in an ECO session of its own, read setup -14.17 ps at SS in function at 32 endpoints, all from ``soft_ready`` to the 32 soft-bit output registers ``u_softbit_collector/soft_data[*]``; hold at FF +20.1 ps. The run was stopped during the top's sign-off to take the sixth round below. The same database's files were copied into the project's own build folder, where a whole ``signoff run signoff/urbanax_eq.toml --out build/signoff/top16eco5`` ran beside the sixth round: every check passed except ``slack``, with setup -0.014175 ns at SS in function (``soft_ready`` to ``soft_data[12]``, 32 of 14,759 endpoints, 0.2872 ns in all), the figure of the ECO's own extraction. DRC passed there (4,515 s). Two more checks failed in that folder only: ``levels``, since the partition's GDS in the project's build folder had had no sign-off run of its own in that folder, and ``record`` on ``power_mw`` (48.9 mW against the recorded 88.6 mW); the release build's own sign-off of the sixth round read 88.18 mW and passed ``record`` with 20 of 20, so the power check reads something in the project's build folder that differs from the release build's, which was not traced further.

The path, read level by level on that database (SS, late clock):

- The input budget counts from the mean clock arrival, here the reference register at 481.2 ps, plus 400 ps: the pin switches at 935 ps.
- The pin is on the east edge at (474.4, 205.5) um. An upsized hold buffer at x = 388 um and the input buffer at x = 302 um take the signal 172 um west, to the collector's handshake logic (``NOR2``, ``OR3``, ``AOI21x1``) at x = 299 to 302 um, which sits with the collector's other registers; 90 ps to the input buffer.
- The ``AOI21x1``, the largest ``AOI21`` of the library, drives 21.6 fF of wire back east to a ``BUFx6f`` at x = 407 um: 111.7 ps with a 274 ps slew, and 24.9 ps of wire. Three more buffers fan the enable out to the 32 registers at x = 467 um. The pin-to-register path takes 491 ps.
- The registers capture at 372 ps (early clock, with the 0.95 derate), from a branch of the east pair's tap, about 20 ps ahead of the port registers' mean at SS.

``repair_timing`` in the round's last step put one buffer on the path (-15.1 to -9.6 ps) and stopped with no move left. A trial on the round's check database with one ``BUFx6f`` at the ``AOI21x1``'s output gave -5.7 ps, with the next wall on the data-mux chain of the same registers (an ``OA21x2`` driving 14.4 fF, a ``BUFx4f`` driving 20.7 fF), which crosses the band the same way.

The sixth round
---------------

The collector's handshake logic belongs with its port registers at the band's east end, as the registers themselves were placed by a region in clock revision 3; that moves a placement input and reruns the top from placement, about five hours here, and is left as the next step. The registers have slack to give on every other side: output setup +351.4 ps at SS, hold into them +58.4 ps and from them to the ports +68.2 ps at FF. Commit ``c4cd5fc`` adds a sixth ECO round (``flow/urbanax_eq/eco_port_delay.tcl``): the local buffers two levels above the clock pins of ``ECO_PORT_DELAY_REGS`` (``u_softbit_collector/soft_data*``) each get one ``BUFx4`` between them and their leaf buffers, so that every register below them moves later by the same amount, and the session stops if a ``core_clk`` port register then lies more than 4.5% of the period (50 ps) from its clock's mean; then the second round's steps run on its result, and the changed nets are routed again.

- Trial on the fifth round's routed database (the ECO's extraction, new nets from placement): with one cell a branch, setup at SS -14.17 to +17.76 ps; hold into the registers at FF +58.4 ps unchanged, from them to the ports +68.2 to +86.4 ps; output setup +351.4 to +313.4 ps. With two cells a branch, setup +40.5 ps at the registers, but hold slack elsewhere at FF fell from +20.1 to +5.5 ps, so the round keeps one.
- Two local buffers take the cells: 36 registers below them, the 32 output registers, ``output_valid``, ``soft_last`` and the two stages of the soft-bit reset synchronizer. The 81 ``core_clk`` port registers' mean moved from 475.0 to 491.5 ps at SS, with every one within 28.7 ps of it (before: 21.8 ps).

Result
------

The sixth round's routed result went through finish (7.3 min) and the GDS merge (45 s), and ``make -j2 signoff`` then ran the top's sign-off beside its scan shift and idle power.

- ``signoff run`` of the top: **SIGNOFF PASS, 30 checks** (4,866 s), among them ``record`` with 20 of 20 and ``lock``. Setup in function +16.5 / +178.3 / +250.0 ps at SS / TT / FF (``soft_ready`` to the soft-bit output registers), output setup +106.0 ps at SS, shift setup +7.04 ns; hold +49.9 / +35.1 / +20.1 ps in function and +18.6 ps at FF in shift, output hold +21.8 ps at FF. Slew 0.3162 ns (0.32), capacitance 21.64 fF at the ``AOI21x1`` of the path above (23.04), clock slew 29.4 ps at TT (60); port skew ``core_clk`` 26.1 ps (55.6), ``lite_clk`` 77.3 ps at FF (111.1), ``dfe_clk`` 52.5 ps. DRC: no violation (4,848 s), the router none; IR drop 1.02% on VDD and 0.90% on VSS; LVS, the comparison with the RTL, gate-level simulation (24 of 24) and the mutant draw (93.3%, control 85%) pass. Power 88.18 mW; 36,298 placed cells, 562,747 um of wire.
- The partition's sign-off (SIGNOFF PASS, 29 checks, 1,421 s) and scan shift were given again from their stamps of run 15's session, whose inputs are unchanged.
- Scan shift at the top: pass (1,486 s; the top's 6 chains and the partition's 16 compared, 35,218 of 35,248 flops on chains, the 30 synchronizer stages kept out).
- Idle power: 7.07% of full load (4.724 against 66.826 mW, standard cells, every net traced at both levels), against 15%; pass (2,954 s).
- SLVT share 0% of 333,062 cells; utilization 52.1% and 54.6% (kept); the four-state simulation passes.
- Flat timing across the hierarchy: pass (func setup +19.6 / +252.8 ps at SS / FF, shift +7,040.1 / +7,425.3 ps; hold +49.9 ps at SS, +5.3 ps at FF, inside the partitions and equal to the partition alone); its timing sessions took 3,480 s.
- Clock report: FAIL, 12 figures (runs/16_clock_report.txt; run 14: 21, run 13: 30). At SS the top registers at 461.5 ps (350) with 113.5 ps of skew (80; the domain 113.5 against 100), ``lite_clk`` at 495.8 ps (420) with 95.6 ps of skew (80), the same in shift (466.1 and 511.7 ps), and 97.0 ps of ``lite_clk`` skew at FF. The regional gates pass at 130.8 to 131.8 ps (150; run 14: 167.6 to 168.5), the partitions at 398.6 to 400.0 ps (595) with 42.9 ps, and every other figure at FF. Top skew rose from run 14's 70.2 ps; the sinks at its two ends were not read in this run, and the sixth round's delay cells, which move 36 top registers later by one cell, are one candidate.
- A second ``make -j2 signoff`` on ``c4cd5fc`` right after the first reported every stage and check unchanged, ran none, and gave the kept verdicts again in 40 s, ending on the clock report.

Layout: runs/16_top_routed.jpg (the top after routing) and runs/16_partition_routed.jpg (the partition of run 15's session, part of this run).
