Run 2: first placement of the top level
=======================================

The top was synthesized with the partition as a black box and placed with the four partitions as copies of run 1's abstract (LEF and Liberty per corner from ``3_place``). Because each partition was 123 x 192 um, the row of four set the outline at 533.1 x 333.2 um (1.6:1), and utilization by the plan's definition came to 32.5% against 52%.

::

   worst slack max -263.6
   tns max -6406.8
   u_partition0/idle -> u_dispatcher ... -> u_clock_reset/gate_enable[0]

The worst paths started at a partition's ``idle`` pin (267 ps into the cycle from the partition's view), went through the dispatcher's choice of a free partition (about 8 levels) and ended at the gate enable register, which the trunk script fixes beside its gate in the trunk strip, about 200 um away. The next paths, into ``pending_valid`` (-204 ps) and ``stream_sequence`` (-177 ps), also started at ``idle``.

The fix registers ``idle`` beside the dispatcher and registers the gate request there too, so the path to the enable register is one flop-to-flop wire. The first gated edge now comes 3 cycles after the dispatch decision, within the limit of 4. The testbench passes with it (11 of 11 runs), and the RTL assertion that no beat reaches a closed gate did not fire.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 2
   * - outline
     - 1.6:1
     - 533.1 x 333.2 um (1.6:1)
   * - utilization
     - 52%
     - 32.5%
   * - placed WNS
     - better than -55 ps
     - -263.6 ps

The utilization miss follows the partition's size and is expected to close with the smaller partition. The placed picture is ``02_top_placed.jpg``.
