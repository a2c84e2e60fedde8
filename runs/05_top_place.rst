Run 5: top level with the smaller partition
===========================================

The top was built from committed files with ``make place-top`` on run 4's partition views, with the dispatcher change of run 3.

::

   worst slack max 25.1
   tns max 0.0
   worst slack min 9.3

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 2
     - run 5
   * - outline
     - 1.6:1
     - 533.1 x 333.2 um
     - 502.0 x 313.7 um
   * - utilization
     - 52%
     - 32.5%
     - 36.4%
   * - partition channels
     - at most 12 um
     - 12 um
     - 11.83 um
   * - placed WNS / TNS
     - better than -55 ps
     - -263.6 / -6,406.8 ps
     - +25.1 / 0 ps

Timing is met at placement with ideal clocks. The floorplan check passes 14 of 15 items and reports utilization as open (listed in ``signoff/pending``). The four partitions in a row with 12 um channels set the width of the core, and the 1.6:1 outline then sets its height, so the top's own cells and SRAMs fill only 36.4% of what is left. With the planned 81 um partition the same floorplan gives about 52%. The utilization target therefore follows the partition's size, not the top's floorplan.

The placed picture is ``05_top_placed.jpg``. Clock trees, scan stitching, routing and sign-off were not run.
