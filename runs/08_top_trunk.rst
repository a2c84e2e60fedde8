Run 8: top level with the planned trunk
=======================================

The top was built again from synthesis, on the RTL of the freeze and run 6's partition, with the trunk built by hand ahead of the tree builder (``flow/urbanax_eq/clock_trunk.tcl``) and the top tree balanced after it (``flow/urbanax_eq/clock_balance.tcl``).

Trunk
-----

- The core test mux drives two LVT buffers beside it. ``clk_trunk_root`` (BUFx24) feeds the lite divider and one BUFx16f branch buffer midway between each pair of regional gates. ``clk_top_feed`` (BUFx24) feeds the head of the top tree, which stands at the centre of the registers that it clocks.
- The four regional gates are ICGx4 (LVT) under their partitions' clock pins, and the divider is an SDFHx4 (LVT). These cut the gate's delay to the partition pin from about 80 to 47 ps and the divider's clock-to-output from 112 to 57 ps at SS.
- The tree builder gets only the nets below the trunk: the top tree, its nine gated nets, a branch for the four gate enable registers in the strip, lite_clk and dfe_clk.
- The divider's core-side copy is clocked with the divider. On the top tree it sampled the divider 600 ps early, and hold repair padded the divider's output, which is the lite clock's source path, with 15 buffers (440 ps). The lite clock then moved and the repair chased it until its buffer limit.
- lite_clk_out left from the root of the lite tree, so the AXI ports saw the whole lite tree as skew. The pin now has its own buffer on the lite leaf nearest to it.
- Hold is no longer checked between dfe_clk and core_clk. Every crossing there ends on a synchronizer or is a FIFO word read only after its pointer has crossed, and the hold checks between the unrelated clocks had stopped the repair at -380 ps on ``u_dfe_ingest/ring_sample``.

Balance
-------

The tree builder builds the top's gated branches as separate trees, so they start together but end apart. After the tree each branch was measured at SS (late arrival, estimated parasitics):

::

   Balance: clkbuf_regs_0_/A                                 1500 sinks, mean  586.6 ps
   Balance: max_length10626/A                                   4 sinks, mean  664.4 ps
   Balance: u_dispatcher/u_table_gate/gate_cell/CLK          1040 sinks, mean  638.7 ps
   Balance: u_ring0/u_read_gate/gate_cell/CLK                 256 sinks, mean  708.8 ps
   Balance: u_ring4/u_read_gate/gate_cell/CLK                 256 sinks, mean  543.7 ps
   ...
   Balance: top tree mean 693.3 ps, partition flops' mean 539.2 ps
   Balance: top tree mean 693.3 ps, partition flops' mean 694.5 ps

Delay chains of BUFx4 at each branch's root brought them within 25 ps of one another at about 690 ps. The partitions' flops (gate arrival plus 330 ps of gate and partition tree) were then 154 ps early, so both trunk branches got six delay buffers, which brought the partitions level with the top. This keeps the skew across the ``core_clk`` domain small, which hold and setup across the partition boundary need, at the cost of insertion delay: the top tree is about twice the planned 350 ps, and the regional gates are clocked about 360 ps after the pin, against 150.

The top tree is long because the tree builder puts the nine top clock gates on an H-tree of their own that reaches them late, and builds the ungated registers' tree in seven levels. A trial on this run's placement (tree stage only, not routed) with the nine gates fed from a buffer of their own beside the head, clusters of 50 sinks within 100 um and BUFx16f and BUFx24 in the tree brought every branch to between 479 and 534 ps before balancing, against 544 to 709 here. That is the next fix, together with a partition tree nearer the planned 200 ps.

Routing and sign-off
--------------------

Hold repair after the tree stopped at its buffer limit (8,849 buffers) with -291.5 ps left at the flow's estimate, and setup read -59.5 ps. Global routing had no overflow (11.77% of the resources, 711,047 um of wire). Detailed routing went from 12,252 violations after its first pass to 0 after its fifth, and the GDS merge took the partition's GDS.

Signoff's equivalence check then found a loop through the lite tree in the netlist. The tree stage had moved the lite_clk_out pin to a new net and left the tree's root under the pin's name, so the written netlist joined the two. ``flow/urbanax_eq/eco_lite_root.tcl`` renames the root on the final database and writes the netlist, DEF and parasitics again, and the tree stage now renames it itself. The whole sign-off run below is on the renamed database.

.. list-table::
   :header-rows: 1

   * - check
     - result (run 8)
   * - equiv, gatesim, routing, lvs, crossings, bench, coverage, mutants, macros, grid, power, placement, size, design, sdc, constrained, exceptions, corners
     - pass
   * - slack
     - setup -42.8 ps at SS in func (15 endpoints); hold -68.7 ps at FF in func (1,442 endpoints, most at the ring SRAMs' data inputs); in shift, hold -116.8 ps at FF (1,537 endpoints) between the dfe_clk and core_clk trees, removal -54.6 ps, output hold -83.5 ps at lite_clk_out
   * - electrical
     - slew 4.6 ns at the SE pins of the nine top clock gates (limit 0.32 ns)
   * - clocks
     - clock slew 120.6 ps (limit 60) at the four gate enable registers
   * - rtl
     - 954 of 5,900 registers differ over random cycles (the array naming of the partition's row)
   * - structure
     - 7 constant outputs and 9 unread inputs of the AXI port, not yet under [[allow]]
   * - ir
     - the first run's feed points were those of an older outline; printed again, VDD passes and VSS reads 2.45% (limit 2%)
   * - drc
     - pass on 344 of 1,716 windows drawn by signoff (5,358 s)
   * - levels, record
     - the partition's GDS was merged again by this run, so its own run 6 no longer matches it; this run was made without --record

The verdict was SIGNOFF FAIL: 22 checks passed, and rtl, structure, ir, slack, clocks, electrical, levels and record failed. Each now has a pending row.

The shift-mode hold misses come from the clock plan. In shift, scan_clk drives both the dfe_clk tree (about 200 ps) and the core_clk tree (about 690 ps), and the flow's constraints never time the two together, so nothing repaired the paths between them. The function-mode hold misses are the ones that the repair left when it stopped.

Own checks on the routed top: the scan shift simulation passes through all six chains. The SLVT share is 0% (50,675 top cells, 345,987 with the four partitions). Utilization at the floorplan is 35.5% against 52%. Idle power ran end to end for the first time: on the routed partitions it reads 0.16 mW idle against 65.7 mW under full load, but the top's own nets are missing from the trace, so the figure for the whole design is not measured.

The clock report and flat timing ran on the routed netlists of both levels with signoff's parasitics (``make clock-report flat-timing``). At SS in func:

::

   func   slow   top insertion (4593 sinks)                       350    773.4  FAIL
   func   slow   top skew                                          80    685.7  FAIL
   func   slow   u_partition0 insertion (7324 sinks)              595    630.7  FAIL
   func   slow   u_partition0 skew                                 80     48.8  PASS
   func   slow   gate u_eq_gate0 (u_partition0)                   150    306.8  FAIL
   func   slow   core domain skew (33889 sinks)                   100    685.7  FAIL
   func   slow   lite insertion (520 sinks)                       420    570.3  FAIL
   func   slow   lite skew                                         80     12.0  PASS

The top's skew and the domain's skew are both set by the lite divider and its copy, which stay on the trunk at about 90 ps while the rest of the top ends near 700. Flat timing gives the same worst paths as signoff (func setup -42.8 ps at SS, hold -68.7 ps at FF, shift hold -116.8 ps at FF), and hold inside each partition is within 2.1 ps of the partition alone.
