Run 7: top level with scan, tree and routing (unfinished)
=========================================================

The top was built with the ORFS targets of ``flow/flow.mk`` on run 6's partition: placement on views written from the partition's tree stage, the final report and sign-off on views written from its routed database, one corner a session. Scan flops replace the plain flops at the floorplan, and six chains are stitched after the first global placement: four on the ``core_clk`` tree, one on ``dfe_clk`` and one on ``lite_clk``. The eight ring SRAMs go onto the register tree after it is built.

::

   Outline: cells 4497.6 um2, SRAMs 22344.0 um2, partitions 87185.1 um2, core 511.056 x 318.600 um, utilization 35.5%
   Scan: chain 0 from u_clock_reset/u_core_mux/*, 1142 flops   (chains 1 to 3: 1143 each)
   Scan: chain 4 from u_clock_reset/u_dfe_mux/*, 845 flops
   Scan: chain 5 from u_clock_reset/u_lite_mux/*, 518 flops
   Clock: u_ring0/u_ram on clknet_leaf_9_core_clock_regs (216 leaves from core_clock)

The first attempt stopped in the tree stage. Hold repair in the flow's two-corner session inserted 8,898 buffers and stopped at its buffer limit with 735 ps left at the lite reset synchronizer:

::

   final |     265 |    8898 |            0 |    +0.6% | -735.511 | -529323.312 | u_clock_reset/u_lite_reset_sync/stage1_reg/D
   [ERROR RSZ-0060] Max buffer count reached.

The second attempt repairs only setup after the tree and skips the repair at global routing, so that the run reaches GDS and sign-off shows the misses. After the tree the flow read -205.5 ps of setup and -745.0 ps of hold. A session at the slow corner alone on the tree stage reads:

.. list-table::
   :header-rows: 1

   * - group
     - worst setup (ps)
     - worst hold (ps)
     - endpoint
   * - ``core_clk``
     - -169.9
     - -328.3
     - ``scan_out[9]`` (setup), ``u_dfe_ingest/ring_sample`` (hold)
   * - ``eq_clk0``
     - +689.8
     - -393.1
     - ``u_partition0/scan_in[0]`` (hold)
   * - ``lite_clk``
     - +256.5
     - -421.1
     - ``u_clock_reset/u_lite_reset_sync/stage1_reg/D``

The cause is the clock tree. The tree builder balances the regional gates' clock pins with the top's own registers, so every partition is clocked a whole partition tree after the top, and the ring SRAMs and the lite divider sit on branches of their own. The setup misses are paths from the partitions' late outputs into the soft-bit collector, and the hold misses are their mirror image. The planned trunk is the next fix: a spine from the test mux that reaches the four regional gates in about 100 ps, the top's registers on a deeper tree that meets the partitions' flops, and hold repair run one corner at a time once the trunk is balanced.

Global routing had no overflow (M1 to M7, 11.39% of the resources used, 676,511 um of wire). Detailed routing ended its first pass with 7,150 violations after 31 minutes, and its second pass was at 70% with 3,151 when the session's time ran out and the run was stopped. There is therefore no routed database, GDS or sign-off run of the top yet, and the project's own checks that need the routed top (flat timing, clock report, the top's scan shift simulation, idle power and the SLVT share) have not run. The next run starts from synthesis, because the RTL gained three resets after this run's synthesis.

