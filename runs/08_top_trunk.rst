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
