Run 1: first placement of the partition
=======================================

The partition RTL at ``BM_UNITS`` = 4 went through ORFS synthesis (hierarchical, empty adder map), the floorplan hooks and placement on 4 threads. The floorplan script sized the core from the synthesized area at 54% utilization, which gave 122.1 x 189.5 um against the planned 81 x 126 um.

::

   worst slack max 35.5
   tns max 0.0
   u_covariance/accumulator[13][25]$_DFFE_PP_/D   required 1065.70   actual 1030.22   slack 35.48 (MET)

Timing met with margin. The worst paths run from the covariance estimator's entry select into its accumulators, through a fanout of 43 on the select.

The size did not. Synthesis gave 85,863 cells (12,357 um2, of which 2,107 um2 are the two SRAMs) against the estimate of 26,000 and the locked ceiling of 52,000. The estimation units took about 31,000 cells and the detection units about 40,000 (yosys with ABC, per module). Most of it is enable multiplexers in front of wide held registers (taps, whitened taps, factor, accumulators), four branch-metric units of about 4,900 cells each and two trellises of about 6,500.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - run 1
   * - cells
     - 26,000
     - 85,863
   * - core
     - 81 x 126 um
     - 122.1 x 189.5 um
   * - utilization
     - 54%
     - 54.1%
   * - placed WNS
     - better than -55 ps
     - +35.5 ps

The fix that followed is an area round on the RTL: ``BM_UNITS`` at 3 (the smallest allowed, since the count is far above the estimate), clock gates on the held register groups with ``scan_en`` as their test enable, and leaner sequencing in the estimation units. The placed picture is ``01_partition_placed.jpg``. Clock tree, routing and sign-off were not run.
