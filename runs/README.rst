Runs
====

Every run that decided something has a record in this folder. Placed timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates and the specification's uncertainties, from ``flow/report_place.tcl``. Areas are standard cells plus macros. Hold is not meaningful before the clock tree and is listed for completeness.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells (synth)
     - area (um2)
     - record
   * - 1
     - ``eq_partition``, ``BM_UNITS`` = 4
     - detailed placement
     - +35.5
     - 0
     - -4.1
     - not routed
     - not routed
     - 85,863
     - 12,357
     - ``01_partition_place.rst``
   * - 2
     - ``urbanax_eq`` with run 1's views
     - detailed placement
     - -263.6
     - -6,406.8
     - +9.5
     - not routed
     - not routed
     - 32,226
     - 26,074
     - ``02_top_place.rst``
   * - 3
     - ``urbanax_eq`` with run 1's views, idle and gate requests registered
     - detailed placement
     - -15.6
     - -125.0
     - +9.3
     - not routed
     - not routed
     - not recorded
     - not recorded
     - ``03_top_place.rst``
   * - 4
     - ``eq_partition``, ``BM_UNITS`` = 3, clock-gated held registers
     - detailed placement
     - -26.5
     - -31.3
     - -4.2
     - not routed
     - not routed
     - 70,325
     - 10,839
     - ``04_partition_place.rst``
   * - 5
     - ``urbanax_eq`` with run 4's views
     - detailed placement
     - +25.1
     - 0
     - +9.3
     - not routed
     - not routed
     - 32,305 (with macros)
     - not recorded
     - ``05_top_place.rst``
   * - 6
     - ``eq_partition`` with scan, tree and routing
     - GDS, whole sign-off
     - +32.2
     - 0
     - +13.4
     - 0
     - 0
     - 70,325
     - 9,695 (cells)
     - ``06_partition_routed.rst``
   * - 7
     - ``urbanax_eq`` with run 6's views, scan, stock tree
     - detailed routing, unfinished
     - -169.9 (tree, SS)
     - not recorded
     - -421.1 (tree, SS)
     - 0
     - 3,151 in the second pass
     - not recorded
     - not recorded
     - ``07_top_routed.rst``
   * - 8
     - ``urbanax_eq`` with run 6's views, scan, planned trunk
     - GDS, whole sign-off
     - -42.8 (sign-off, SS)
     - -250.3
     - -68.7 (sign-off, FF)
     - 0
     - 0 judged (344 sampled windows)
     - not recorded
     - not recorded
     - ``08_top_trunk.rst``
   * - 9
     - ``eq_partition``, floorplan revision 2
     - GDS, whole sign-off (recorded)
     - +69.7 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - passes
     - 71,327
     - 9,821
     - ``09_floorplan_r2.rst``
   * - 9
     - ``urbanax_eq``, floorplan revision 2, with run 9's partition views from its tree stage
     - GDS, sign-off without drc
     - -213.7 (sign-off, SS)
     - not recorded
     - -131.2 (sign-off, SS, shift)
     - 0
     - not run
     - 32,331
     - 4,990
     - ``09_floorplan_r2.rst``
   * - 10
     - ``eq_partition`` from run 9's placement, leaves of 25 sinks
     - GDS, whole sign-off (recorded)
     - +70.3 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - passes
     - 71,327
     - 9,848
     - ``10_closure.rst``
   * - 10
     - ``urbanax_eq`` with run 10's final partition views, balancing on the global routes, hold ECO
     - GDS, whole sign-off (recorded)
     - +2.0 (sign-off, SS)
     - 0
     - -89.6 (sign-off, SS, shift)
     - 0
     - passes
     - 32,430
     - 4,789
     - ``10_closure.rst``
   * - 11
     - ``urbanax_eq``, ECO on run 10's routed top in shift and function, routed again
     - GDS, whole sign-off (recorded)
     - -97.2 (sign-off, SS)
     - -163.7 (sign-off, SS, 4 endpoints)
     - -14.9 (sign-off, FF, shift)
     - 0
     - passes
     - 32,430
     - 4,986
     - ``11_eco.rst``
   * - 12
     - ``urbanax_eq``, second and third ECO rounds on run 11's routed top, one corner a session, only changed nets routed
     - GDS, whole sign-off (recorded)
     - -50.5 (sign-off, SS, output ``soft_data[12]``)
     - -58.9 (2 endpoints)
     - +20.0 (sign-off, every mode and corner)
     - 0
     - passes
     - 32,430
     - not recorded
     - ``12_eco2.rst``
   * - 13
     - ``urbanax_eq``, fourth ECO round on run 12's routed top: new repeater chains on the two ``soft_data`` outputs short of setup
     - GDS, whole sign-off (recorded), SIGNOFF PASS
     - +10.2 (sign-off, SS)
     - 0
     - +20.0 (sign-off, every mode and corner)
     - 0
     - passes
     - 32,430
     - 5,018
     - ``13_eco_ports.rst``
   * - 14
     - ``urbanax_eq``, clock revision 3 from synthesis on run 10's partition: planned levels below the hub, enable registers in the hub, soft-bit port registers at the band's east end
     - GDS after four ECO rounds; sign-off without DRC, mutants and bench, SIGNOFF FAIL (slack, electrical, routing)
     - -35.5 (global routes, before detailed routing); -24.4 (sign-off, SS)
     - -49.8 (sign-off, 6 endpoints)
     - +7.7 (sign-off, every mode and corner)
     - 1 (M6 spacing, sign-off)
     - not run
     - 32,430
     - not recorded
     - ``14_clock_rev3.rst``
   * - 15
     - ``urbanax_eq`` and ``eq_partition``, first ``make -j2 signoff`` from a clean checkout (commit ``58da124``); global routing over the partitions on M7
     - GDS after four ECO rounds; partition SIGNOFF PASS (29 checks); top SIGNOFF FAIL (slack, electrical, routing, drc), 26 checks passed
     - -22.1 (global routes, before detailed routing); -3.5 (sign-off, SS); passes after a fifth ECO round on a copy
     - -3.5 (sign-off, 1 endpoint)
     - +10.2 (sign-off, every mode and corner)
     - 0 (global routing); 2 (M6 spacing, sign-off)
     - 223 (``M6.W.3``, ``M7.W.3``, the clock rule's width)
     - 32,430
     - 114,766 (cells 5,051, macros 109,715)
     - ``15_release.rst``
   * - 16
     - ``urbanax_eq`` and ``eq_partition``, ``make -j2 signoff`` from the clean checkout of run 15, on commits ``618623f`` (clock rule 32 nm wide, 64 nm apart), ``127a58b`` (repeaters on routed slew misses) and ``c4cd5fc`` (sixth ECO round: a delay on the soft-bit output registers' clock); release 1.1
     - GDS after six ECO rounds; partition SIGNOFF PASS (29 checks); top SIGNOFF PASS (30 checks)
     - -2.1 (global routes, before detailed routing); +16.5 (sign-off, SS)
     - 0 (sign-off)
     - +18.6 (sign-off, every mode and corner)
     - 0 (global routing); 0 (routing, sign-off)
     - 0 (sign-off)
     - 32,430
     - 114,754 (cells 5,039, macros 109,715)
     - ``16_release.rst``
   * - 17
     - ``urbanax_eq``, run 16's top from its floorplan with the skid registers in the output registers' column at the band's east end (``SOFT_PORT_REGISTERS``)
     - global routing (trial)
     - -79.5 (global routes, before the routing stage's repair; run 16 -266.3); ``soft_ready`` paths +141.2 (run 16 -32.5)
     - -2,468 (run 16 -171,658)
     - not repaired
     - 0
     - not routed
     - 32,430
     - not recorded
     - ``17_skid_region.rst``
   * - 18
     - ``urbanax_eq``, run 17's top from its global routes with the repair stage before detailed routing (commit ``c2f4a42``) and the ECO sessions' global-router window (``933109f``)
     - ECO round 6; finish cut by the end of the session
     - +21.88 after round 3 (ECO's own extraction at SS, one corner a session); +21.5 on the repaired global routes
     - 0
     - +20.14 at FF, +34.80 at TT, shift +19.28 (after round 3)
     - 0
     - router 0 after round 3; sign-off not run
     - 32,430
     - not recorded
     - ``18_grt_repair.rst``
   * - 19
     - ``eq_partition`` and ``urbanax_eq`` from an empty build folder, with the RTL mends since release 1.1, at twelve flow threads
     - partition SIGNOFF PASS (recording run, 28 checks); top in detailed routing
     - partition +40.2 at sign-off; top +22.8 on the repaired global routes
     - 0
     - partition +15.2; top shift -4.74, FF +7.51 on the global routes
     - 0
     - partition 0; top not routed
     - 73,768 (partition)
     - 10,173 (partition)
     - ``19_rtl_mends.rst``
   * - 20
     - ``eq_partition`` and ``urbanax_eq`` in floorplan revision 2.1 (commit ``9eb6608``), with run 19's synthesized partition
     - partition routed, sign-off failed on slew (15 pins); after the slew ECO and a reroute of every net SIGNOFF PASS (28 checks, recorded); top rebuilt on the repaired partition with the mended FIFO read side (commit ``a7b9020``), five ECO rounds routed from guides, SIGNOFF PASS (29 checks, recorded) once the read pointer's bit 3 was listed as a crossing; flat timing passes, clock report 12 figures over
     - partition +49.9 at sign-off (+56.3 before the ECO); top +25.1 at sign-off
     - 0
     - partition +8.6 at sign-off (+11.6 before the ECO); top +16.1 at sign-off
     - not read
     - partition router 0; top router 0, DRC 0
     - 73,768 (partition); 33,523 (top)
     - 10,166 (partition); 5,314 (top)
     - ``20_floorplan_2_1.rst``
