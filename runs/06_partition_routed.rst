Run 6: partition with scan, clock tree and routing
==================================================

The partition was built from committed files with ``make final-partition`` at eight threads, and judged with ``signoff run signoff/eq_partition.toml``. Changes since run 4:

- ``eq_rst_n`` is registered once at the partition edge, because run 4's worst placed paths started at that port.
- Every plain flop is replaced by ``SDFHx1`` at the floorplan (``flow/scan.tcl``), so the outline counts the scan flops, and four chains are stitched by location after the first global placement.
- The SRAM clock pins are taken off before the tree and hung on the nearest ungated leaf of ``eq_clk`` afterwards. Clock wires are estimated on M5. Timing is repaired after the tree with the constraints read again and a hold margin of 20 ps.

::

   Outline: cells 9309.1 um2, SRAMs 2106.7 um2, core 116.208 x 181.980 um, utilization 54.0%
   Scan: chain 0 from eq_clk, 1830 flops          (chains 1 to 3: 1831, 1830, 1831)
   Clock: u_burst_sram/u_macro on clknet_leaf_271_eq_clk_regs (568 leaves from eq_clk)
   Clock: u_decision_sram/u_macro on clknet_leaf_287_eq_clk_regs (568 leaves from eq_clk)
   M2  38.06%  M3  43.34%  M4  13.71%  M5  7.57%  M6  0.37%   overflow 0
   setup_slack_ns=0.032182 hold_slack_ns=0.013425 timed_endpoints=29838

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (placed)
     - run 6 (routed, sign-off)
   * - WNS setup, worst mode and corner
     - -26.5 ps (SS, ideal clocks)
     - +32.2 ps
   * - hold
     - not meaningful
     - +13.4 ps
   * - standard-cell area
     - 10,839 um2 with SRAMs
     - 9,695.4 um2 without SRAMs
   * - core
     - 113.5 x 177.7 um
     - 116.2 x 182.0 um
   * - global route overflow
     - not routed
     - 0
   * - detailed route violations
     - not routed
     - 0

Sign-off passes lock, design, size, placement, structure, grid, crossings, equiv, macros, lvs, electrical, parasitics, corners, slack (36 of 36 items over both modes and corners), exceptions, constrained, clocks, sdc, routing and drc. The drc note says that the deck ran on 46 of the die's 228 windows. Antenna is not applicable, because the kit has no antenna rules.

The first whole run failed these checks:

- bench, coverage, gatesim, power, ir and mutants did not build the bench, because the partition's bench runs inside the top level and the configuration had no entry for the ring SRAM. With the entry added, a run of those six checks passed all of them: the bench through the top level, coverage, gatesim on the synthesized and the final netlist, the mutant draws, power (10.1 mW on the workload window, without glitch power, SRAMs as Liberty states them) and IR drop.
- rtl: 1,393 of 7,117 registers' next states differ from the RTL, most of them ``u_backward.metric``, and four inputs of the decision SRAM. 253 registers of the RTL and 245 of the netlist have no partner, so the proof is incomplete and rests on random cycles. equiv (final netlist against the synthesized one) passes, so the difference lies between the RTL and synthesis. The next step is to keep register names in synthesis and read the random-cycle traces. Until then the gate-level bench is the evidence of function.
- record: ``runs/signoff.csv`` had no row for the partition yet.

A second whole run with ``--record``, after the configuration fix, ended ``SIGNOFF FAIL eq_partition (not signed off): 26 passed; failed: rtl``, and wrote the partition's rows of ``runs/signoff.csv``. The ``rtl`` failure is listed in ``signoff/pending``, so the verdict with the pending list is open.

Stage times at eight threads: floorplan 34 s, global placement 6.5 min, tree 4.5 min, global route 9.3 min, detailed route 87 min at a peak of 23.8 GB, final report 5.5 min. The picture is ``06_partition_routed.jpg``.

The project's own scan shift simulation (``scripts/scan_shift.sh eq_partition``) passed on the final netlist: four chains of 1,830, 1,831, 1,830 and 1,831 flops, all 7,322 flops on a chain, lengths equal to the stitcher's listing. Utilization by the plan's definition (``scripts/utilization.py``) is 54.1% against 54%.
