Run 19: both levels again from the mended RTL
=============================================

Run 19 builds both levels from an empty build folder, on a machine whose build folder had been emptied, with the RTL mends since release 1.1: the front-end reset that breaks only the windows that lost a sample (commit ``c60ae1d``), the lite copies of the counters and status (``e37840d``), and the LDL factor with one rounding per update term, row shifts and diagonal loading (``e12d93a`` to ``4d13d1c``). The flow runs at twelve threads (``875e606``). Figures are at SS in function unless named.

A first start of the partition on commit ``a213f03`` read -29.8 ps after the tree and -18.1 ps after the repair on the global routes, at ``u_covariance/row_shift[9]``: 24 cells from the step register through the step decode, the factor mux, the gain bound's adder and its bit length. It was stopped in detailed routing. Commit ``ec5e625`` takes a row's shift from the registered bound one cycle later and lets the END step wait that cycle (soft bits unchanged), and the partition started again from synthesis at 03:10.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, placement
     - 5.9, 1.4, 10.7 min
   * - tree, global route
     - 4.8, 10.5 min (no setup miss on the global routes after repair, 323 hold cells)
   * - detailed routing
     - 82.7 min at twelve threads, 25.6 GB (run 16: 94.4 min at eight)
   * - finish, report, timing views (a session a corner)
     - 5.3 min, 4 min

The setup repair after the tree ended at +55.0 ps (+0.66 ps on the first start). ``signoff run`` on the routed partition:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: synth_cells=73768 cell_area_um2=10173 power_mw=10.067 setup_slack_ns=0.040223 hold_slack_ns=0.015152
   SIGNOFF FAIL eq_partition (not signed off): 27 passed; failed: rtl, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (release 1.1)
     - run 19
   * - cells after synthesis
     - 71,327
     - 73,768
   * - setup at SS
     - +70.3 ps
     - +40.2 ps
   * - hold
     - +5.3 ps
     - +15.2 ps
   * - power
     - 9.808 mW
     - 10.067 mW
   * - ``timeslot_cycles`` (bench)
     - 30,494
     - 32,734

Two checks failed:

- ``record``: the figures moved with the RTL (cells, area, power, setup, the bench's throughput), and ``bench_interferer_bit_errors`` was not yet in ``runs/signoff.csv``. A run with ``--record`` renews them.
- ``rtl``: sign-off's RTL reader left one memory unmapped, ``u_covariance.shift_of_row``, an unpacked array written by three gated ``always_ff`` blocks, so a memory with three write clocks. Commit ``db0156a`` declares it packed. Synthesis of that RTL in a separate build folder gives the same ``1_synth.odb`` (sha1 ``61578f06``) as the laid-out partition, and a netlist that differs only in the source paths of its attributes. The top's synthesis, which reads the partition's RTL for its ports, gives a netlist equal to the one in this run but for those paths too. The partition's stage stamps were therefore removed and adopted for the changed RTL (``STAMP_ADOPT=1``), with no stage run again.

The partition's ``signoff run --record`` on the adopted stamps (commit ``9042831``, side by side with the top's flow, 2,664 s) then passed every check it runs, ``rtl`` among them, and wrote the partition's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A recording run leaves ``record`` itself out. The next plain ``signoff run`` compares with these figures.

.. figure:: 19_partition_routed.jpg

   The routed partition of run 19 (``scripts/layout_image.tcl`` on ``6_final.odb``).

Scan shift on the partition passed (7,495 flops on 4 chains, 2,002 shift cycles) and so did the four-state simulation.

The partition's cells after synthesis take 9,741.6 um2 (run 10: 9,448.1), so the starting utilization under the plan's definition is 56.0% against 54% within a point (``make utilization`` on run 19's floorplan, FAIL). CI's floorplan check fails on the same figure. The outline was not changed in this run.

Top
---

The top started at 05:19, when the partition's views were written.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, placement
     - 1.2, 1.6, 10.1 min
   * - tree, global route and balancing
     - 4.8, 13.0 min
   * - repair on the global routes
     - 10 min

On the balanced global routes setup read -179.8 ps (run 18: -79.5 ps). The repair stage's sessions:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - slew and setup (``grt_setup.tcl``)
     - -179.8 ps
     - +6.32 ps
   * - setup with long wires split
     - +6.32 ps
     - +21.75 ps
   * - hold in shift
     - -100.44 ps
     - -4.74 ps
   * - hold at FF
     - -52.70 ps
     - +7.51 ps
   * - hold at TT
     -
     - +20.06 ps
   * - setup again
     - -106.00 ps
     - +22.82 ps

Three pins of the lite tree's first level (``clk_lite_all_tap_2`` to ``_4``) read 341 to 406 ps of slew against 320 on the global routes. They are clock nets, which the repair leaves to the clock fixes of the first ECO round.

Not run in this session
-----------------------

Detailed routing of the top began at 06:06 and was stopped in its second iteration (1,289 violations after the first), before the session ended. The top's stamps from synthesis to the repair stage, whose synthesis had read the partition's RTL before ``db0156a``, were removed and adopted for the present inputs (``STAMP_ADOPT=1``), since the top's synthesis of the changed RTL gives the same netlist. ``make final-top`` starts from the routing stage. The top's ECO rounds, finish, GDS and sign-off, scan shift at the top, idle power, flat timing (with the new setup figures of the four regional gate enables), the clock report, SLVT share and utilization have not run on this RTL. So the routed setup slack of the enable paths, which the specification's clock plan asks for, is not yet measured.
