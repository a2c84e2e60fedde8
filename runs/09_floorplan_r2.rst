Run 9: floorplan revision 2 at both levels
==========================================

Both levels were built again from synthesis on the outlines of revision 2 (doc/plan.rst, Floorplan), with flat register names in synthesis (``--no-implicit-memories``), the lite phase register and the soft_ ports' own reset synchronizer in the RTL.

Outlines and placement
----------------------

The outlines are fixed numbers in the flow. The floorplan check (``scripts/check_floorplan.py``) passes 16 of 16 items on the partition and 24 of 24 on the top.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um2)
     - utilization (plan's definition)
     - placed WNS at SS (ps)
   * - partition
     - 227.016 x 93.150
     - 21,843
     - 54.6% (9,432.5 um2 of cells, 2,106.7 um2 of SRAMs)
     - +112.5
   * - top
     - 472.284 x 294.300
     - 140,654
     - 52.0% (4,523.1 um2 of cells, 22,344 um2 of SRAMs)
     - +26.2

The first placement of the top missed by 21.6 ps at ``soft_valid``. The core reset synchronizer stands in the hub, about 235 um from the soft_ ports, and gates ``soft_valid`` asynchronously. Moving the synchronizer to the east end made the placed WNS -147.7 ps, because its other loads span the die. A second synchronizer of ``core_rst_n`` beside the soft_ ports now gates ``soft_valid`` alone (an RTL change with this report as its reason), and the top placed at +26.2 ps.

Partition tree
--------------

A trial at the tree stage on the placed partition (latency of every flop at SS, wires estimated from placement on M5) compared the variants below. They were run one by one with the scripts that are now in ``flow/tree_trial``. ``make tree-trial-partition`` runs all of them and has not yet run as a whole. The first reading of the trial propagated the clocks only after the wire estimate, so it counted no wire on the clock and read 180 to 215 ps; the figures here are from the corrected script.

.. list-table::
   :header-rows: 1

   * - variant
     - min (ps)
     - mean (ps)
     - max (ps)
   * - stock tree, BUFx4 to BUFx12
     - 263.3
     - 285.8
     - 304.5
   * - clusters of 50 within 100 um, BUFx4 to BUFx24
     - 250.1
     - 272.4
     - 287.6
   * - planned trunk, 4 or 6 taps, first version
     - 226.5
     - 317.1
     - 588.7

The planned trunk left the nets behind the partition's 56 clock gates without a tree (2,508 of 7,322 flops), which is the tail at 560 to 590 ps; its second version stopped in the tree builder (CTS-0056) and was not repeated. The flow takes the second variant. After the tree stage of the flow the partition's tree is 250.9 to 292.0 ps at SS from its pin, of which 30.9 ps is the driving cell that the partition's constraints assume at ``eq_clk``. That misses the plan's 220 ps. The path to the latest flop runs through three BUFx24 levels of about 45 ps each, one of the partition's own clock gates (34 ps) and two more levels behind it.

Top trunk and tree
------------------

The trunk of revision 2 (``flow/urbanax_eq/clock_trunk.tcl``) was built as planned. At SS with estimated wires the gates are clocked 123.2 ps after the pin without the padding below. The top tree is the tree builder's, from a head at the registers' centre, with the top's nine clock gates on a head of their own:

::

   Balance: clkbuf_regs_0_/A                                  1490 sinks, mean  523.4 ps
   Balance: u_dispatcher/u_table_gate/gate_cell/CLK           1040 sinks, mean  489.2 ps
   Balance: u_ring7/u_read_gate/gate_cell/CLK                  256 sinks, mean  570.4 ps
   ...
   Balance: top tree mean 558.1 ps, partition flops' mean 545.6 ps
   Balance: ring SRAMs' mean 498.5 ps, top tree mean 558.1 ps
   Balance: in shift, dfe_clk registers 214.7 ps below their mux, top registers 516.8 ps,
            scan_clk 337.9 ps later at the dfe mux

A spine across the band with taps at the registers' centres of each eighth gave 493 to 641 ps before balancing, worse than the head, because it adds three fixed levels ahead of the tree builder's own. The top tree therefore misses the 350 ps planned for it by about 200 ps. Each level of the trunk and tree costs 40 to 50 ps at SS with the loads it drives, and the tree builder builds six to seven levels over a band 470 um wide. The balancing step pads the gate branches by about 107 ps so that the partitions' flops meet the top tree, which puts the regional gates at about 230 ps after the pin against 150.

The ring SRAMs first hung on the nearest leaf of the registers' tree. Four of them shared one leaf with up to 388 ps of wire to their clock pins, and hold at their inputs read -360.6 ps at FF with the repair stopped at its buffer limit (7,927 buffers). Each SRAM now has a buffer beside its clock pin on a branch from the hub, padded to 60 ps ahead of the top tree. Hold repair after the tree then inserted 56 buffers, and the flow's estimate read setup -51.5 ps and hold -84.1 ps at the AXI outputs. With two corners in one session the forwarded ``lite_clk_out`` takes the slow corner's latency at the fast one too, so part of that hold figure is the session's and not the design's (see sign-off below).

Routing
-------

The partition's global routing had no overflow (22.98% of the resources, 460,009 um of wire), also at the SRAMs' gap, and its detailed routing ended with 0 violations after 111 minutes (24.4 GB). The top's global routing had no overflow (17.39% of the resources, 651,622 um of wire).

Partition sign-off
------------------

The partition's first whole run (``signoff run signoff/eq_partition.toml --record``) passed 25 checks, among them slack in both modes at both corners (setup +69.7 ps, hold +7.8 ps), electrical, DRC, LVS, IR drop and the die-area goal (21,843 um2). It failed three:

- ``rtl`` passed on every item but its pending row: with flat register names every register pairs with its RTL register. The row is removed.
- ``gatesim``: the gate-level runs start from random register values with the resets released, and the RTL's phase check fired at the first edge, before the bench's first reset had cleared the divider and the phase register together. The check now starts at their first common clear. A rebuilt gate-level bench with seed 1 then passed.
- ``clocks``: clock slew of 73.5 ps at TT (limit 60) at 50 of 7,322 pins, on leaves loaded to shorten the tree.

A second whole run with ``--record``, after the fix and with the ``rtl`` row removed, gave SIGNOFF OPEN with 27 checks passed and ``clocks`` open under its pending row. It is in runs/signoff.csv.

Top sign-off
------------

The top's run (``signoff run signoff/urbanax_eq.toml --only`` every check but drc, mutants, bench and coverage, so that it finished within the session) ended SIGNOFF FAIL with 14 checks passed:

::

   fail setup/func/SS: -0.14785 ns, u_dispatcher/select_half to u_dispatcher/burst_data[90]; 109 of 14759 endpoints
   fail output_setup/func/SS: -0.21367 ns, u_softbit_collector/soft_data[18] to soft_data[18]; 16 of 90
   fail hold/func/SS: -0.092515 ns, u_ring3/u_ram/rd_out[246] to u_ring3/row_data[246]; 1006 of 14745
   fail hold/shift/SS: -0.13116 ns, dfe_data[18] to u_dfe_ingest/input_data[18]; 1067 of 14746
   fail slew/func/TT: 241.03 ps (at most 60), u_ring3/row_data[253]/CLK; 148 of 5960 pins over
   fail slew/func/SS: 319 pins over; worst u_ring0/u_read_gate/gate_cell/SE 3.324 ns (at most 0.32)
   fail drop/VSS: 6.441 % (at most 2), 45.1 mV at place8650 (472.419, 106.38)
   fail shorts: 1 shorts: net8345 to net8351 to net8352 to net8353
   fail registers: 246 of 5222 registers' next states differ from the RTL

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - top utilization (plan's definition)
     - 35.5%
     - 52.0%
   * - func setup at SS
     - -42.8 ps
     - -147.9 ps, -213.7 ps at soft_data
   * - func hold at FF
     - -68.7 ps, 1,442 endpoints
     - -68.7 ps, 43 endpoints (-92.5 ps at SS, 1,006 at the SRAMs' read data)
   * - shift hold
     - -116.8 ps at FF
     - -131.2 ps at SS at the dfe_data ports
   * - registers apart from the RTL, top / partition
     - 954 / 1,393
     - 246 / 0
   * - structure
     - 16 unlisted AXI bits
     - passes
   * - VSS drop
     - 2.45%
     - 6.44%

What this run shows:

- The SRAMs clocked 60 ps ahead of the top tree removed the hold misses at their inputs, but at SS the read data registers beside them now see that lead as hold (-92.5 ps). The lead wants to be smaller, or the hold margin taken on the read side.
- The flow's hold repair after the tree worked with both corners in one session, where the forwarded ``lite_clk_out`` takes the slow corner's latency at the fast one. It read -84.1 ps at the AXI outputs, which sign-off, one corner at a time, does not show.
- The repair of ``test_mode`` with its case analysis lifted did not buffer the test enable of the top's clock gates. The cause is not found.
- The shift hold at the ``dfe_data`` ports is the ports' budget of 0 ns minimum against the dfe_clk tree, which the balancing step left later than the top tree's (it pads the dfe tree only when it is early).
- The VSS drop peaks at the east end of the horizontal channel between the partitions, where the top's cells hang on the partitions' straps far from a VSS pad column.
- The LVS short is new and was not diagnosed.
- ``macros`` fails because the top was built on the partition's views from its tree stage, whose LEF obstructions differ from the final abstract's. The top's flow has to start from the partition's final views.
- ``goals`` errs only because the subset left out the bench, which measures the throughput.

Clock report and flat timing
----------------------------

``make clock-report flat-timing`` on the routed design (excerpt in runs/09_clock_report.txt) fails 30 figures. At SS in func the top's flops reach 616.4 ps (350) with 434.7 ps of skew, partly the divider on the hub branch, which the report counts as a core_clk register; the partitions' flops reach 526.6 to 529.3 ps (595) with 41.7 ps of skew each, and the partition alone 262.7 ps; the regional gates are at 251.5 to 254.0 ps after the pin (150) once padded; lite_clk reaches 578.6 ps (420). Flat timing equals sign-off's figures: func setup -213.7 ps and hold -92.5 ps at SS, shift hold -150.1 ps at SS at the dfe_data registers. Hold inside each partition is the same flat and alone.

Not run on run 9: drc, mutants and the bench at the top, scan shift at both levels, the four-state simulation, idle power, SLVT share and the hand-off views.
