Run 14: the top with clock revision 3
=====================================

Run 14 builds the top from synthesis with the clock plan of revision 3 (doc/plan.rst, Clock plan), on run 10's partition, whose stages and views the stamps adopted unchanged. The floorplan stage now puts the four enable registers in the hub, the 34 soft-bit port registers in a column at the band's east end, and routing obstructions on M1 to M7 in the slivers beside the outer partitions. The tree stage builds every clock level above the leaves by script, and the tree builder is not run. Flow commits ``5da1b29`` to ``1e90414``.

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

Not run yet
-----------

Detailed routing of run 14 has not ended, and its ECO rounds, GDS, sign-off and the project's own checks have not run. The clock report therefore has no routed figures for revision 3.
