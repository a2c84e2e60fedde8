Run 14: the top with clock revision 3
=====================================

Run 14 builds the top from synthesis with the clock plan of revision 3 (doc/plan.rst, Clock plan), on run 10's partition, whose stages and views the stamps adopted unchanged. The floorplan stage now puts the four enable registers in the hub, the 34 soft-bit port registers in a column at the band's east end, and routing obstructions on M1 to M7 in the slivers beside the outer partitions. The tree stage builds every clock level above the leaves by script, and the tree builder is not run. Flow commits ``5da1b29`` to ``1e90414`` for the placement and tree, ``1246fce`` to ``df5caab`` for the routing stage and the ECO rounds.

Placement and tree
------------------

The first placement failed in detailed placement: a placement region for the port registers kept the port buffers out of the band's east end (DPL-0036 on 31 cells). The registers are now placed by script instead. The second failed on three enable-register cells placed edge to edge without the placer's padding. The first global route overflowed at the mouths of the horizontal channel, because the sliver obstruction spanned both partition rows and the channel between them, where the partitions' scan ports enter. It is now one obstruction per partition.

Placed timing with ideal clocks: WNS -35.0 ps, TNS -676.5 ps, hold +0.9 ps (``3_place_timing.rpt``).

The tree trial on this placement (runs/14_top_tree_trial.txt, SS, global routes):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - before balancing
     - balanced (as the flow builds it)
   * - top registers
     - 350
     - 286.7 to 428.1
     - 380.3 to 466.0
   * - regional gates
     - 150
     - 189.5 to 189.8
     - 189.5 to 189.8
   * - hub outputs (planned 125)
     -
     - 179.0
     - 179.0
   * - ``lite_clk`` registers
     - 420
     - 400.0 to 515.2
     - 400.0 to 515.2
   * - core mux in func / shift (planned within 5)
     -
     - 59.6 / 66.3
     - 59.6 / 66.3

Trials before this one, on run 12's placement, led to the structure: the tree builder's repair of clock nets had put three buffers (about 200 ps with their wires) on the hub's 131 um nets to the first levels, its own root buffer and two levels under every gate added about 130 ps, the ``ICGx4`` gates took 88 ps driving their leaves, and estimated wires on the lower layers cost up to 99 ps on the hub's nets. Balancing on the estimate from placement read the ring read branches about 200 ps later than global routing did, and padded every branch to 670 ps, so the balancing now runs on global routes only.

Routing stage
-------------

Global routing ended without overflow. After the balancing on global routes, setup read -238.7 ps and hold -243.6 ps at SS.

- The first run of the stage stopped in the repair ahead of the router (DPL-0036). ``repair_design`` on global-route parasitics put a wire buffer on the core's north edge above a ring SRAM, beyond every row, its own legalization failed there, and so did the detailed placement after it. The second stopped the same way, because the step that takes cells to a free site looked only for cells over macros.
- The third took the buffer to a free site and reached detailed routing with setup at -93.4 ps, but ``repair_design`` had stopped near its end at the same buffer and left a 47-load net with 234 ps of slew, so it was stopped.
- The fourth ran slew repair on the estimate from placement and reached detailed routing with setup at -129.9 ps, and was stopped. Its worst paths (SS, global routes) were long placed wires in the band: on ``u_dfe_ingest/claim_carrier`` to ``captured_sequence`` one wire took 283 ps, the soft-bit port registers missed by 40 to 84 ps and the dispatcher's ``burst_data`` by up to 82 ps.
- Three more runs of the repair alone (on the fourth's global routes) put a repeater halfway on every wire of a failing path that alone took more than 60 ps, the step that the third ECO round takes after routing. With ``insert_buffer`` on global-route parasitics the search and the first repeaters took minutes each, and done by database edits it put in 26 and then 43 repeaters. Most midpoints fell on a ring SRAM or a partition, 20 and 28 repeaters went to free sites away from their wires, and setup read -164.6 and then -131.9 ps, no better than without them. The setup repair after them stopped on the parasitics (EST-0104), with the incremental router open or not. The step was taken out again, and the routing stage's repair is that of the fourth run.

With the final trunk of commit ``1e90414`` (LVT test muxes, no branch buffer on the gates' leg) the tree stage read setup -76.0 ps and hold -206.8 ps on the estimate from placement, the balancing on global routes left -127.9 ps, and the repair ahead of the router reached -136.5 ps of setup and -244.0 ps of hold. Detailed routing was started and stopped, since setup was not near zero.

The worst paths before detailed routing are placement's: the front end's core-side registers and the dispatcher's read of the ring SRAMs spread over the band's west half and the hub, and the soft-bit port registers at the band's east end take their data from the horizontal channel, about 320 um away.

The worst paths before detailed routing were read on that database at SS alone (global routes, before the stage's repair, -112.2 ps): the soft-bit port registers' enable from the partitions' ``result_valid`` (launched at 661.8 ps) climbs from the horizontal channel at y = 105 um to the band at y = 207 um and runs east to x = 467 um, with an ``AOI21x1`` driving 108 um (191.7 ps) and a ``BUFx5`` driving five loads over 117 um (147.1 ps); the dispatcher's ``select_half`` reaches the ring read muxes and comes back as ``burst_data`` with 1,032 ps of data; the front end's ``claim_carrier`` to ``captured_sequence`` has 990 ps.

Repair that keeps the global routes
-----------------------------------

The repair ahead of the router had repaired setup to -35.4 ps on the global routes, as ``repair_timing`` on global-route parasitics routes each net that it changes again, and then routed the whole design globally once more, which gave every long net a new path round the partitions and SRAMs and took setup back to -136.5 ps. The script now keeps the global routes: slew is repaired on the estimate from placement with the incremental router open, so that only the nets it changed are routed again, setup is repaired on the global routes, and the cells it moved are legalized with the incremental router open (commit ``1246fce``). The routing stage's own script sets neither the cells barred from use nor the placer's padding, which the global routing stage sets; both scripts now set them.

The stage of commit ``8fbbf69``, run from run 14's global routes (``make route-top``), took 4,280 s at eight threads (11.0 GB):

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - hold (ps, both corners loaded)
   * - global routes, after the balancing
     - -127.9
     - -244.2
   * - slew repair (6 buffers, 1 cell sized), changed nets routed again
     - -127.9
     -
   * - setup repair on global routes (7 buffers, 103 cells sized, 3 clones)
     - -35.5
     - -244.2
   * - detailed routing (2,622 s, 0 violations), extracted
     - -36.1
     - -247.9
   * - repair on the extracted routes, 241 cells routed again
     - not repaired (below)
     - -117.0 before routing again

The first run of this stage stopped after detailed routing, since the stage erases the padding's variable before the hook that follows the router; the value is now read ahead of the router. The setup repair after the router stopped at once with RSZ-0074 (no tree from the global routes for ``u_softbit_collector/_569_/Y``), with the incremental router open on the routed database; the script logs it as FLW-0950 and goes on, and the ECO rounds repair setup.

ECO rounds
----------

``make final-top`` on the stage's database (figures are those the rounds print; the repairs judge changed nets from placement, so each round's "after" is an estimate until the next extraction):

.. list-table::
   :header-rows: 1

   * - round and step
     - corner
     - before
     - after
     - cells / nets changed
   * - 1, hold in shift (``eco_shift.tcl``)
     - SS and FF
     - hold -140.9 (221 endpoints, TNS -7,176.7)
     - hold +30.1
     - 1,553 / 2,436
   * - 1, function (``eco_route.tcl``), clock fixes none
     - SS and FF
     - setup -336.6, hold -117.9
     - setup +0.4, hold -19.4
     - 10,287 nets, every signal net routed again (about 44 minutes)
   * - 2, setup and slew
     - SS
     - setup -175.7
     - setup +20.4
     - 360 / 1,828
   * - 2, hold in shift (5,880 setup-critical nets held)
     - SS and FF
     - hold -82.5
     - hold -21.3
     - 761 / 1,202
   * - 2, hold
     - FF
     - hold -23.6
     - hold -23.6 (42 endpoints with no free pin)
     - 124 / 765
   * - 2, hold
     - TT
     - hold -7.9
     - hold -7.9
     - 0 / 0
   * - 2, setup check
     - SS
     - setup -14.6
     - setup +22.0
     - 50 / 86
   * - 3, setup and slew, 4 repeaters on wires over 60 ps
     - SS
     - setup -44.0
     - setup +15.8
     - 86 / 717
   * - 3, hold in shift (6,172 nets held)
     - SS and FF
     - hold -76.2
     - hold +25.1
     - 459 / 777
   * - 3, hold
     - FF
     - hold -18.6
     - hold +17.3
     - 36 / 83
   * - 3, hold
     - TT
     - hold +29.8
     - hold +29.8
     - 0 / 0
   * - 3, setup check
     - SS
     - setup -106.0
     - setup +17.6
     - 50 / 98
   * - 4, port skew of ``lite_clk`` (``eco_port_skew.tcl``)
     - SS
     - reset synchronizer 138.7 ps before its mean
     - 4 delay cells, within 100 ps
     - 6 / 12
   * - 4, setup and slew
     - SS
     - setup -139.5
     - setup +10.7
     - 41 / 89
   * - 4, hold in shift
     - SS and FF
     - hold -67.2
     - hold +25.1
     - 37 / 70
   * - 4, hold
     - FF
     - hold -0.6
     - hold +20.0
     - 10 / 24
   * - 4, hold
     - TT
     - hold +34.6
     - hold +34.6
     - 0 / 0
   * - 4, setup check
     - SS
     - setup +21.1
     - setup -1.1
     - 41 / 74

The first round's shift step puts hold cells on paths between the core and ``dfe_clk`` trees without the setup-critical nets held, which the second round's shift step holds: those cells took function setup to -336.6 ps before the function repair, and its 10,287 changed nets gave -175.7 ps once routed. The skid registers of the soft-bit collector miss hold at FF on paths from the ``soft_ready`` input port: its delay is taken from the mean arrival of the core tree, here a ring read register at 305.2 ps at FF, while the skid registers are clocked at 412.0 ps, and every pin of those paths lies on a net that the port registers' setup paths share, so the step finds no free pin.

The fourth round (``eco_ports.tcl``, the soft-bit output chains) left the flow. On the first round's routed database, extracted, every ``soft_`` output has at least 299.8 ps of setup at SS (``soft_valid`` the worst), against the round's 30 ps threshold, since revision 3 places the port registers beside their ports.

After the fourth round, ``make final-top`` wrote the finish stage and the GDS. A sign-off run without DRC, mutants, bench and coverage (``signoff run signoff/urbanax_eq.toml -j 8 --only ...``, so no sign-off) gave SIGNOFF FAIL with 18 checks passed and three failed:

- slack: setup -24.4 ps at SS in func, ``u_partition0/result_data[26]`` to ``u_softbit_collector/soft_data[26]``, 6 of 14,759 endpoints, -49.8 ps in all (after the third round: -140.2 ps on 2 endpoints). Hold passes in both modes at every corner, +7.7 ps at worst.
- electrical: slew over 0.32 ns at 53 to 57 pins, worst ``place8670/A`` at 0.739 ns. The driver is a ``BUFx24`` wire repeater in the horizontal channel at (121.1, 106.1) um whose load stands in the strip under the band at (100.0, 206.0) um: the repair ahead of the router judged the net from placement as about 120 um, and routed it runs round ``u_partition2``. The repeaters that the rounds' slew repair adds on such a net land on the partition and are legalized beside their old place, and the strongest buffer is already in place, so no round mends it. Most of the other pins are on the soft-bit collector's nets between the channel and the band.
- routing: one M6 spacing violation between ``clk_dfe_all_tap_1_net`` (a net with the double-width rule) and ``u_dfe_ingest/net13815`` at (146.258, 284.408) um, which the router reported clean.

The clocks check now passes, port skew included. The third round's result (saved before the fourth) had the same slew and routing misses and port skew of 118.4 ps on ``lite_clk`` (111.1).

Clock report
------------

``scripts/clock_report.py`` on the third round's netlist with its sign-off parasitics (runs/14_clock_report.txt): 21 figures over, against run 13's 30. At SS in func the top registers are at 496.4 ps (350; run 13 607.4), top skew 70.2 ps (80, passes; run 13 124.0), the regional gates at 167.6 to 168.5 ps (150; run 13 275.3 to 279.0), the partitions' registers at 436.4 to 437.6 ps (595, pass), skew across the domain 102.9 ps (100; run 13 124.0), ``lite_clk`` at 549.3 ps with 142.0 ps of skew (420 and 80; run 13 590.0). At FF the gates pass (144.5 to 147.1 ps) and the domain skew passes (94.1 ps). On the routed trunk each inverter stage with its wire takes 73 to 106 ps at SS (``clk_trunk_cross_hub`` 104.6 ps at 35.6 fF), so the hub's outputs are at about 250 ps and the tap levels and the balancing's delay buffers take the top registers to about 500 ps.


Not run yet
-----------

DRC, the mutant draw, the bench and gate-level simulation at the top, scan shift at the top, idle power, flat timing and the SLVT share have not run on run 14, and its sign-off is not recorded. Run 14's top does not sign off: the slew of the channel-to-band nets, six setup endpoints and one spacing violation are open.
