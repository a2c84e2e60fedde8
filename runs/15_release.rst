Run 15: the top across the partitions on M7, from a clean checkout
===================================================================

Run 15 is the first ``make -j2 signoff`` of the whole design from a clean checkout: a clone of commit ``58da124`` beside the project's folder, so that ``signoff run`` compared the lock. Its build folder held the partition stages of the clean-clone rebuild of commit ``7523d1a`` (README, Rebuild from a clean checkout), whose inputs are unchanged since then: the stamps kept the partition's flow and its scan shift, and ran the partition's views (no stamp in that folder), its sign-off (``signoff/pending`` had changed) and the top from its floorplan (its synthesis was kept). Flow commits: ``1ae812b`` (global routing over the partitions) and ``58da124`` (the order of ``make signoff``'s parts). Figures are at SS in function unless named.

The cause of run 14's slew
--------------------------

Run 14's slew misses (0.739 ns at worst) and its setup misses were on nets between the horizontal channel (y = 105 um) and the strip under the band (y = 207 um). The worst net's detailed route ran 117 um west on M2 from (121.4, 106.2) um, up the die's west edge at x = 0.9 um on M3, outside the core, and 99 um east on M2 to its load: 313 um for a net whose ends are 100 um apart. Its guides, and those of every such net, went round the partitions, and no guide of any net lay on M5 to M7 over a partition, although the partition's abstract obstructs M1 to M6 only.

Trials on run 14's global-route database (``5_1_grt.odb``), each a global route of the loaded nets at four threads:

.. list-table::
   :header-rows: 1

   * - trial
     - route of ``u_softbit_collector/net8513`` (channel to strip)
   * - every net, as the flow routes
     - round ``u_partition3`` through the vertical channel on M2 and M3
   * - two nets only (the others removed)
     - the same
   * - two nets, M3 and M5 at 100% adjustment (only M7 left for vertical wires)
     - up the vertical channel on M7, not across the partition
   * - two nets, the partition's LEF obstructions on M1 to M6 and the implant layers taken out
     - round the partition
   * - two nets, every power and ground wire taken out
     - round the partition
   * - two nets, the partition's master class set to ``CORE`` (its obstructions kept)
     - straight across on M7
   * - every net, class ``CORE``
     - straight across on M7; no overflow; M7 resources 2,306,359 against 869,785; total wire 633,517 um against 638,187 um
   * - every net, the second global router (``-use_cugr``)
     - straight across on M7, but 2,867 nets with overflow

The global router (FastRoute) therefore takes a macro of class ``BLOCK`` out of every routing layer over its outline, whatever its LEF obstructs. Since commit ``1ae812b`` every top session that routes globally loads ``flow/urbanax_eq/grt_partitions.tcl``, which sets the partition's class to ``CORE`` for the length of each ``global_route`` call and back to ``BLOCK`` when it returns, so that placement, repair, the detailed router and the written databases see the block as it is. The obstructions of the abstract on M1 to M6 still hold.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - floorplan, placement, tree
     - 98 s (with the netlist step), 8 min 7 s, 5 min 0 s
     -
   * - global route and balancing (``5_1_grt``)
     - 8 min 29 s
     - no overflow; M7 used 1.03% of 2,306,359 (run 14: 1.24% of 869,785)
   * - routing stage (``5_2_route``)
     - 61 min 28 s, 10.0 GB
     - before the router: setup -22.1 ps and hold -244.0 ps on global routes (run 14 -35.5 ps); detailed routing 2,151 s, no violations; on the extracted routes -78.2 ps and -242.2 ps, after the stage's repair 1 buffer and 3 hold cells
   * - ECO round 1
     - 40 min
     - shift hold -138.8 to +30.1 ps (1,452 cells); function setup -314.5 to +0.0 ps, hold -86.0 to -65.8 ps; 9,420 nets routed again
   * - ECO round 2
     - 29 min
     - setup -153.4 to +8.7 ps (241 cells); shift hold -82.8 to +3.3 ps; hold at FF -36.9 to -10.3 ps; check -22.6 to +16.3 ps
   * - ECO round 3
     - 28 min
     - setup -15.6 to +12.3 ps with 3 repeaters; shift hold -63.6 to +25.2 ps; hold at FF -4.9 to +20.1 ps; check -16.6 to +9.5 ps
   * - ECO round 4
     - 30 min
     - port skew: 4 delay cells; setup -19.3 to +15.2 ps (8 hold cells off setup paths); hold at FF +19.8 to +20.1 ps; check +21.9 to +16.4 ps; 107 nets routed again
   * - finish and GDS
     - 5 min 34 s, then the GDS merge
     -

Sign-off
--------

``signoff run`` of the partition: SIGNOFF PASS with 29 checks (1,420 s). ``signoff run`` of the top (4,108 s at ``-j 8``, beside scan shift and idle power): SIGNOFF FAIL, 26 checks passed; lock, LVS, IR drop, the comparison with the RTL, gate-level simulation, the mutant draw, clocks, crossings, exceptions and ``record`` (20 of 20) among them. Four failed:

- slack: setup -3.5 ps at SS in func, ``soft_ready`` to ``u_softbit_collector/soft_data[6]``, 1 of 14,759 endpoints (run 14: -24.4 ps on 6). Hold passes in both modes at every corner.
- electrical: slew over 0.32 ns at 3 pins at SS and 1 at TT and FF (run 14: 53 to 57 pins, 0.739 ns at worst): ``place9622/A`` at 0.381 ns, behind a ``BUFx24`` at (141, 275) um that drives the ring read logic of ``u_ring2`` and ``u_ring3``, and two ``ring_half_data`` nets that ``OA21x2`` cells of ``u_ring3`` and ``u_ring2`` drive about 80 um to the dispatcher (0.369 and 0.358 ns). Every net between the channel and the strip now crosses a partition on M7 and meets the limit.
- routing: two M6 spacing violations, each between a net of the double-width rule (``clk_dfe_all_tap_1_net``, ``clk_dfe_all_tap_2_net``) and a data net of ``u_dfe_ingest``, at (146.258, 284.408) and (201.298, 287.056) um; the first is at the same place as run 14's. The detailed router reported no violation.
- drc: 217 of ``M6.W.3`` and 6 of ``M7.W.3``, the deck's rule that a wire on M6 or M7 may not be an even multiple of the layer's minimum width (32 nm) wide in its own direction. Every clock net of the double-width rule (64 nm) breaks it at its line ends. The DRC had not been run on revision 3 before this run.

Own checks
----------

- Scan shift: passes at both levels (the top's 6 chains and the partition's 16 compared; the partition's kept from the clean-clone build, the top's 857 s).
- Idle power: 7.10% of full load (4.744 against 66.845 mW, standard cells), against 15%; pass.
- SLVT share: 0% of 333,152 cells; pass. Utilization at the floorplan: 52.1% and 54.6%; pass. Four-state simulation: pass.
- Flat timing and the clock report: their timing sessions (``scripts/sta_sessions.py``) were still running when this record was written, so neither has a verdict here.

The fifth ECO round
-------------------

The fifth round (commit ``a645446``, ``flow/flow.mk``) was run on a copy of this run's routed database in the project's own build folder, whose stamps took the copied stages as unchanged, so only the round, finish and the GDS ran (``make final-top``, 44 min for the round, 482 nets routed again, no violations). A sign-off run of slack, electrical and routing only (``signoff run ... --only slack,electrical,routing``, so no sign-off) then read:

- slack: passes, 39 of 39 items, every mode and corner. The round's setup step took -3.5 ps to +15.8 ps, its last step -82.2 ps to +17.9 ps.
- electrical: the same three slew pins, unchanged (0.381, 0.369 and 0.358 ns). ``repair_design`` found them among 27 slew misses and put one buffer in, and the step that makes a driver two sizes stronger leaves them, since ``place9623`` is a ``BUFx24`` already and the other two are driven by ``OA21x2`` cells, not buffers. They need a buffer beside the driver or a split of the loads, which no round does yet.
- routing: the same two M6 spacing violations.

That run's setup is +13.3 ps and hold +10.2 ps (SIGNOFF FAIL, 1 check passed, the others not run).

The M6 spacing misses
---------------------

Revision 3 gives the trunk and the upper clock nets a non-default rule of 64 nm width and 64 nm spacing on M6 and M7 (``clock_trunk.tcl``). Two things in the kit make that rule wrong, and run 15 is the first run on which DRC read it:

- Width. ASAP7's deck does not allow a wire of an even multiple of the minimum width (32 nm) in the layer's own direction (``M6.W.3``, ``M7.W.3``), and the LEF's width table on M6 and M7 lists 32, 160, 288, 416 and 544 nm. Every line end of a 64 nm clock wire breaks the deck's rule (223 places).
- Spacing. The LEF's spacing table asks 72 nm beside a wire of 33 nm or wider, which the rule's 64 nm undercuts. Both violations are corner to corner: the clock wire's end and a data wire's via end 69 nm apart along the track and 16 nm across (70.8 nm). The router's own check, run on the database with the rule attached, flags neither of them, with the rule's spacing at 64, at 80 or at 0 nm: for a net with a non-default rule it does not apply the LEF's table at corners, while sign-off holds such nets to the LEF's spacing.

The rule's width therefore has to be one of the width table's (160 nm is the first above 32), with spacing of at least 72 nm, and the corners of its wires need a keep-out for the other nets that the router will honour; this is a change at the tree stage, so the top flow runs again from there. Not done in this run.
