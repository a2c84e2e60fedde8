Run 4: partition after the area round
=====================================

After run 1 the partition RTL was cut down without a change of function: ``BM_UNITS`` went to 3, the held register groups of the estimation units (taps, whitened taps, factor entries, accumulators, residuals, weights) load through 56 clock gates with ``scan_en`` as their test enable, and no ``unique case`` is left that can fire on an unreset start. A smaller variant of the detection side, which moved the compare of both trellises into the shared metric bank, was built and passed every test, but it was not taken, because the trellises would no longer be arrays of add-compare-select cells as planned.

::

   worst slack max -26.5
   tns max -31.3
   eq_rst_n (input, 612 ps external delay) -> u_covariance (4 levels) -> u_covariance/slot[3]   slack -26.5

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 4
   * - cells after synthesis
     - 85,863
     - 70,325
   * - cell and SRAM area
     - 12,357 um2
     - 10,839 um2
   * - core
     - 122.1 x 189.5 um
     - 113.5 x 177.7 um
   * - utilization
     - 54.1%
     - 54.0%
   * - placed WNS / TNS
     - +35.5 / 0 ps
     - -26.5 / -31.3 ps

The count is still 2.7 times the estimate of 26,000 and above the locked 52,000, though under the 78,000 that synthesis may hold. The three branch-metric units (about 4,900 cells each), the two trellises (about 6,500 each) and the estimation units (about 31,000 together) make up most of it.

The worst paths now start at ``eq_rst_n``, which the partition budget gives 55% of the period outside, and fan out through the covariance estimator's synchronous resets. The next fix is a register on ``eq_rst_n`` at the partition's edge, which costs one cycle of reset delay. The floorplan check passes 12 of 12 items. The placed picture is ``04_partition_placed.jpg``.
