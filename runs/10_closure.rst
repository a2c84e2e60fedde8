Run 10: closure on floorplan revision 2
=======================================

Run 10 rebuilt the partition from its tree stage and the top from synthesis, with the causes of run 9's misses fixed one by one. The partition kept run 9's synthesis and placement.

Causes and fixes
----------------

- **Comparison with the RTL at the top.** Synthesis with flat register names turns an unpacked array into one packed register with element 0 at its top bit. ``u_dfe_ingest.last_phase[i]`` therefore held carrier 15 - i in the netlist, and the FIFO's ``storage`` bits took flat names that paired with nothing. Both arrays are now declared packed. On a netlist synthesized with the change the rtl check passes 7 of 7 items (5,969 of 5,970 registers proved, one decided by random cycles), and the bench passes 12 of 12.
- **LVS short at the top.** The top of run 9 was routed against the partition's abstract from its tree stage, which left the 1 um core margins open, and the final partition routing used them. Eight top nets ran over partition 3's read-data wires in the merged GDS (LVS names four of them). A geometric check of top wiring against the partition's shapes finds the eight overlaps in run 9's GDS and none in run 8's. The abstract now obstructs the die area on every layer that the partition uses, from any stage.
- **IR drop on VSS.** The core grid stopped at the partitions' 2 um halo, right on the last rail of the channel's rows, which got no via to M5 for 200 um. The halo is now 1.5 um on the long edges. Run 10's floorplan has 117 vias on that rail east of x = 265 um, where run 9 had none.
- **Test enable slew.** The repair of ``test_mode`` before the tree ran without parasitics and changed nothing. It now estimates them first.
- **Shift hold at the dfe_data ports.** scan_clk reached the dfe test mux 363 ps after the core mux through two BUFx2, so in shift the dfe_clk registers lagged the top tree. scan_clk now runs beside the core trunk through four BUFx16f, 176 ps after the core mux, and the balancing pads the dfe_clk tree to meet the top tree in shift (406.8 ps below its mux against 586.9 ps for the top registers plus 176.3 ps of feed).
- **Clock slew.** Leaves of 50 sinks within 100 um reached 241 ps at the top's ring read trees and 73.5 ps in the partition. The top's leaves are now 30 sinks within 50 um and the partition's 25 within 40 um. A split of the partition's eleven slow leaves by ECO on run 9's routed database was tried first: detailed routing in that session rerouted the whole block, ended with broken nets and crashed, so it was dropped.
- **Hold at the SRAMs' read registers.** The top's branches were balanced on wires estimated from placement. On run 9's tree, the global routes' parasitics put the branches 575 to 676 ps apart where the placement estimate had them within 25 ps, and routed they ended about 100 ps apart. The balancing now runs again after global routing, on the global routes' parasitics.
- **Timing repair.** Setup is repaired after that balancing, ahead of detailed routing. Hold and the last setup misses are repaired on the extracted parasitics of the detailed routes, in the routing session, where the router takes the changed nets again.

Flow
----

Both levels kept the outlines and floorplans of run 9. The partition was rebuilt from its placed database of run 9, the top from synthesis. The two ran side by side, so the top's flow read the partition's Liberty views of run 9 up to and including detailed routing, with the abstract of this run (the same file for both, since it obstructs the outline). The top's sign-off and the own checks read run 10's views. In ``make``'s order the partition is finished first.

.. list-table::
   :header-rows: 1

   * - step
     - partition
     - top
   * - clock tree stage
     - 4.8 min, 193 leaves, placed-wire hold +19.9 ps
     - 4.5 min, branches 551 to 565 ps after balancing on placement wires
   * - global routing
     - 8.7 min, no overflow, 460,765 um
     - 8.7 min with the balancing, no overflow, 642,262 um
   * - detailed routing
     - 111 min, 0 violations, 24.6 GB
     - 127 min with the repair ahead of it and the ECO after it, 0 violations

On the global routes the top's branches read 577.6 to 638.7 ps at SS, where the placement estimate after the tree had put them within 15 ps. Three rounds of padding brought them within 25 ps of the latest (638.6 ps), the partitions' flops to 627.1 ps against the top tree's mean of 628.9 ps, the ring SRAMs 67.5 ps ahead of it, and the dfe_clk tree to the top tree in shift:

::

   Balance: top tree mean 628.9 ps, partition flops' mean 627.1 ps
   Balance: ring SRAMs' mean 561.4 ps, top tree mean 628.9 ps
   Balance: in shift, dfe_clk registers 406.8 ps below their mux, top registers 586.9 ps,
            scan_clk 176.3 ps later at the dfe mux

Setup repair ahead of detailed routing took the global routes' WNS from -325.7 ps to +1.4 ps; after the fresh global route of the whole design it read -46.7 ps. On the detailed routes, extracted, the ECO read setup -17.4 ps and hold -357.6 ps (341 endpoints) with the flow's constraints, resized 4 cells and inserted 51 hold buffers, and the router took the changed nets again to 0 violations.

Two attempts failed on the way and are not in the flow. Timing repair inside the global routing session, after the balancing's incremental rounds, stopped on the parasitics (EST-0104) and then crashed the router in a legalization callback. Hold repair with the global routes as the live source of parasitics legalized and routed every buffer on its own, and 80 of about 2,000 endpoints took 15 minutes, so it was stopped.

Partition sign-off
------------------

The partition's whole run with ``--record`` is SIGNOFF PASS with 28 checks: setup +70.3 ps and hold +5.3 ps over both modes and every corner, clock slew 49.6 ps at TT (limit 60), port skew at most 16.7 ps, DRC, LVS, IR drop 0.14%, rtl, gatesim, 26 of 30 mutants (17 of 20 in control) and coverage of 98.1% of lines and 95.9% of branches. The first whole run of run 10 found only the clock slew row in ``signoff/pending`` with nothing failing under it, and was run again without the row. The scan shift simulation passes on all four chains.

Top sign-off
------------

The recorded whole run (``signoff run signoff/urbanax_eq.toml --record``) is SIGNOFF OPEN with 26 checks passed, among them DRC (288 windows), LVS, IR, rtl, macros, crossings, gatesim, mutants and levels on the partition's recorded pass, and slack, clocks and electrical open under their pending rows. A run of every check but drc, mutants, bench and coverage came first, so that ``signoff/pending`` could be set before the recorded run. It showed rtl, ir, lvs and macros passing, and ``crossings`` failing on an entry of the list: with the FIFO's storage packed, synthesis no longer merges the read pointer's Gray top bit with its binary count, so ``read_binary[3]`` was taken off the list. The open items of the top are:

::

   fail hold/func/FF: -0.020411 ns, u_partition1/result_data[28] to u_softbit_collector/soft_data[28]; 45 of 14745
   fail hold/func/TT: -0.003596 ns, u_clock_reset/lite_restart[1] to u_ring2/row_data[3]/SI; 1 of 14745
   fail hold/shift/SS: -0.089612 ns, dfe_data[59] to u_dfe_ingest/input_data[59]; 63 of 14746
   fail output_hold/shift/TT: -0.012954 ns, u_axi_regs/axi_rdata[10] to axi_rdata[10]; 2 of 90
   fail slew/func/SS: 111 pins over; worst u_dfe_ingest/u_fifo/_7353_/B 0.4727 ns (at most 0.32)
   fail slew/func/TT: 95.778 ps (at most 60), u_dfe_ingest/completion_timeslot[14]/CLK; 19 of 5960 pins over
   fail port_skew/func/FF/core_clk: 0.059273 ns (at most 0.055555), u_softbit_collector/skid_data[25]/CLK; 26 of 77

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - func setup at SS
     - -147.9 ps, -213.7 ps at soft_data
     - +2.0 ps
   * - func hold at SS / FF
     - -92.5 ps (1,006 endpoints) / -68.7 ps
     - +3.0 ps / -20.4 ps (45 endpoints)
   * - shift hold at SS
     - -131.2 ps (1,067 endpoints)
     - -89.6 ps (63 endpoints)
   * - registers apart from the RTL
     - 246
     - 0 (rtl passes)
   * - VDD / VSS drop
     - passes / 6.44%
     - 1.36% / 1.29%
   * - LVS
     - 1 short
     - passes
   * - macros
     - fails (views of the tree stage)
     - passes
   * - slew at SS
     - 3.32 ns at the gates' test enable, 319 pins
     - 0.473 ns, 111 pins
   * - clock slew at TT
     - 241.0 ps, 148 pins
     - 95.8 ps, 19 pins
   * - partition clock slew at TT
     - 73.5 ps, 50 pins
     - 49.6 ps, passes

What this run shows:

- Balancing on the global routes holds once routed: hold at SS is met, the worst hold paths are no longer at the SRAMs' read registers, and the top and domain skew without the lite divider is 129.6 ps at SS, of which the SRAMs' planned lead is part.
- The flow repairs hold with the function constraints only. The shift budget of the ``dfe_data`` ports (minimum input delay 0) and the fast corner at the soft-bit port registers are left, and a second ECO pass with the shift constraints is the next step.
- Nets that met the slew limit on the global routes exceed it once extracted, and the ECO on the detailed routes repaired timing only.
- The top tree is as deep as in run 9 (613.4 ps at SS). Its depth is the tree builder's levels over the band and the ring read gates' trees behind their gates, not the trunk, which reaches the hub at about 190 ps.

Own checks on run 10
--------------------

- ``make clock-report`` fails 30 figures (runs/10_clock_report.txt): the top tree, the gates once padded and ``lite_clk``, at every corner. The partitions pass at 548.1 to 552.0 ps with 42.9 ps of skew.
- ``make flat-timing``: func at SS passes (setup +2.0 ps, hold +3.0 ps), hold -30.2 ps at FF and -102.9 ps at SS in shift.
- ``scripts/idle_power.sh``: 5.184 mW idle against 67.277 mW under full load, 7.71%, every net of both levels traced.
- ``scripts/scan_shift.sh``: passes on the partition; on the top, chain 1 returns the pattern after 1,141 cycles for 1,142 flops, and the cause is not diagnosed.
- ``scripts/xcheck.sh`` on the RTL of run 10, ``make slvt-share`` (0% of 330,253 cells) and ``make utilization`` (52.1% and 54.6%) pass.
- ``make handoff`` wrote all views from the final databases.
