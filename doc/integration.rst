Urbanax-EQ integration notes
============================

Urbanax-EQ equalizes the GSM uplink of one sector, and the SoC holds three of them, one per sector. Each block is a hard macro built in ASAP7 at 900 MHz with its own clocks, resets, AXI4-Lite port and scan ports, and the three share nothing inside. A block holds a top level with eight ring SRAMs and four copies of the hardened partition ``eq_partition``. Ports, registers and stream formats are specified in *Urbanax-EQ interface*, and the floorplan and clock plan in *Urbanax-EQ specification*.

Outline and pins
----------------

The outline is 477.360 x 298.350 um (1.6:1), with the core 1.08 um inside it on each side. The block routes its signals on M1 to M7, and its supply grid adds M8 and M9. The abstract obstructs all layers that the block uses, and SoC routing must go around it.

The four partitions fill the south part of the block down to its south edge, and the top's logic sits in a band about 92 um high along the north edge. Signal pins are therefore on the west and east edges within that band, between 206.35 and 296.35 um from the south edge, on M4. Only the two clocks and ``test_mode`` enter from the south, in the mouth of the channel between the partitions, on M5. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - position
     - ports
   * - south
     - within 5 um of the middle of the edge, ``core_clk`` on the middle M5 track
     - ``core_clk``, ``scan_clk``, ``test_mode``
   * - west
     - north band
     - ``dfe_clk``, ``dfe_rst_n``, ``dfe_valid``, ``dfe_data``, ``dfe_carrier``, ``dfe_phase``, ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 9 and 14 to 17
   * - east
     - north band
     - ``soft_valid``, ``soft_ready``, ``soft_data``, ``soft_last``, ``axi_*``, ``lite_clk_out``, ``lite_rst_n``, ``core_rst_n``, ``scan_in`` and ``scan_out`` of chains 10 to 13 and 18 to 21

The exact pin shapes are in the LEF abstract. The front end should stand to the west of each block and the channel decoder and the register bus to the east.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - source and relation
   * - ``core_clk``
     - in, south
     - 900 MHz
     - SoC PLL. Root of the block's clock trunk
   * - ``dfe_clk``
     - in, west
     - 61.44 MHz
     - digital front end, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in, south
     - 100 MHz
     - test controller, used only while ``test_mode`` is 1
   * - ``lite_clk_out``
     - out, east
     - 450 MHz
     - ``core_clk`` divided by 2 inside the block and forwarded

The block gates ``core_clk`` for each partition and divides it for the register file internally. In operation the SoC supplies only ``core_clk`` and ``dfe_clk``. The AXI4-Lite side of the SoC is clocked from ``lite_clk_out``, and the AXI budgets count from that pin. Each block clears its own divider, so the phase of ``lite_clk_out`` is set by the last time ``core_rst_n`` and ``lite_rst_n`` were both asserted as the block's ``core_clk`` synchronizers see them (or by test mode) and can differ between the three blocks. One reset falling within two ``core_clk`` edges after the other rose is such a clear, and it can hold ``lite_clk_out`` low for one or two more ``core_clk`` cycles.

The clock report of run 13 (``make clock-report``, runs/13_clock_report.txt) gives these figures in function, from the ``core_clk`` pin:

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
     - plan (ps)
   * - top registers, latest
     - 607.4
     - 429.4
     - 350
   * - skew across the top and the whole ``core_clk`` domain
     - 124.0
     - 118.6
     - 80 / 100
   * - partition flops, latest (each partition)
     - 547.9 to 551.6
     - 350.6 to 353.9
     - 595
   * - skew within a partition
     - 42.9
     - 33.9
     - 80
   * - regional gates' clock pins
     - 275.3 to 279.0
     - 172.3 to 175.8
     - 150
   * - lite divider (root of ``lite_clk``)
     - 188.9
     - 126.8
     -
   * - ``lite_clk`` registers, latest
     - 590.0
     - 386.7
     - 420

The ring SRAMs are clocked about 60 ps ahead of the top registers by design, and that lead is part of the skew figure. In shift every tree is fed from ``scan_clk``. The scan clock does not pass the divider, so the ``lite_clk`` registers were clocked about 100 ps before the core registers at FF in shift. Since run 12 six buffers on the lite mux's scan input (``ECO2_LITE_SCAN_PIN``) delay the lite tree in shift alone, and function is unchanged.

Port budgets
------------

The budgets below are the delays outside the block that its SDC allows, for each interface and mode. They count from the clock's mean arrival at the block's registers on that interface, except on the AXI port, where they count from the ``lite_clk_out`` pin. The Liberty views carry the block's insertion delay in their arcs, and the SoC closes its timing on them where they have arcs (see the notes on the views below). Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and each output to see 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func``, max and min
     - ``shift``, max and min
   * - front-end samples
     - ``dfe_valid``, ``dfe_data``, ``dfe_carrier``, ``dfe_phase`` (in)
     - ``dfe_clk``
     - 7.3 ns and 1.0 ns
     - 2.0 ns and 0
   * - soft bits
     - ``soft_ready`` (in), ``soft_valid``, ``soft_data``, ``soft_last`` (out)
     - ``core_clk``
     - 0.4 ns and 0
     - 2.0 ns and 0
   * - registers
     - ``axi_*``
     - ``lite_clk_out``
     - 1.0 ns and 0
     - 2.0 ns and 0
   * - scan chains other than 4
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 223 ps and 0
     - 2.0 ns and 0
   * - scan chain 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``dfe_clk``
     - 3,255 ps and 0
     - 2.0 ns and 0
   * - resets
     - ``core_rst_n``, ``lite_rst_n``, ``dfe_rst_n``
     - none
     - 1,111 ps to the synchronizers, no hold check
     - held at 1
   * - test controls
     - ``test_mode``, ``scan_en``
     - none
     - held at 0
     - held at 1

In ``shift`` all budgets are on ``scan_clk`` (10 ns), ``core_clk`` and ``dfe_clk`` are not used, and ``lite_clk_out`` carries ``scan_clk``. The scan ports are idle in function and get a fifth of their clock's period.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in each domain that it clears. The clocks must run while a reset is held, because the minimum low time is set so that the slowest clock that the reset clears sees one edge.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``core_rst_n``
     - core domain, partitions, both sides of the front-end FIFO
     - 32.55 ns (2 ``dfe_clk`` periods)
   * - ``dfe_rst_n``
     - both sides of the front-end FIFO
     - 32.55 ns
   * - ``lite_rst_n``
     - register file and AXI channels
     - 4.4 ns (2 ``lite_clk`` periods)

We expect the SoC to reset a block as follows:

- At power-up, start ``core_clk`` and ``dfe_clk`` with ``test_mode`` at 0, and hold all three resets low together for at least 32.55 ns. The ``lite_clk`` divider and its core-side phase register are cleared only while ``core_rst_n`` and ``lite_rst_n`` are both asserted (as their ``core_clk`` synchronizers see them), so the two must overlap at least once after power-up.
- Release the resets in any order. Each domain leaves reset two of its own clock edges after its port rises.
- Program the ``CARRIER`` registers after ``lite_rst_n`` has been released, because a register-file reset disables all carriers. Samples are taken once both ``core_rst_n`` and ``dfe_rst_n`` are released. Before that they are discarded, and counted except while both are asserted.
- Any reset can later be applied alone. What each one does alone is given in *Urbanax-EQ interface*, section "Clocks and resets". A core reset alone keeps ``lite_clk_out`` running. If ``dfe_clk`` stops during a reset, the FIFO's core side stays cleared until ``dfe_clk`` runs again.

Test mode and scan
------------------

``test_mode`` is static. While it is 1, ``scan_clk`` clocks all registers of the block (core tree, partitions, register file and front-end side), the clock gates are forced open and the reset synchronizers are bypassed, so each reset port acts directly on its domain. ``scan_en`` at 1 shifts the chains. The block has 22 chains, each on one clock tree:

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - pin edge
   * - 0 to 3
     - top level, ``core_clk``
     - west
   * - 4
     - top level, ``dfe_clk``
     - west
   * - 5
     - top level, ``lite_clk``
     - west
   * - 6 + 4p to 9 + 4p
     - partition ``p`` (four chains a partition)
     - west for partitions 0 and 2, east for 1 and 3

The scan flops invert, and a chain of odd length returns its bits inverted. The synchronizer stages are plain flops on no chain. In runs 10 and 11 the top's chains hold 1,141, 1,142, 1,142, 1,142, 845 (``dfe_clk``) and 518 (``lite_clk``) flops, and each partition's four chains 1,830 or 1,831. The shift simulation (``scripts/scan_shift.sh``) passes on both levels on the netlists of runs 10 and 11. Its cell models carry a clock-to-output delay of 10 ps on every flop and latch, because at zero delay the lite divider, four cells from the trunk on chain 1, updated before its neighbour behind the table clock gate saw the same edge. Static timing gives that link +3.9 ps of hold at FF.

The test protocol must keep these rules:

- All three reset ports are held at 1 while the chains shift. The shift mode is timed that way, and resets are applied in capture only.
- The lite divider and the core-side phase register are scan flops, and a pattern can load them apart. Before the block returns to function, it needs one ``scan_clk`` edge with ``scan_en`` at 0 after the last shift, or both ``core_rst_n`` and ``lite_rst_n`` asserted afterwards.
- ``test_mode`` and ``scan_en`` are held at 0 in function.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid has rails on M1 and M2, straps on M5 and M6 (5.4 um pitch), M7 (10.8 um) and M8 and M9 (1.6 um wide at a 10 um pitch). Each partition has straps on M5 and M6, with its supply pins on M6, and the top joins it from M7. The grid carries no ring and expects to be fed from above on the M9 straps.

The grid assumes that the SoC's bumps are 16 um pads in rows 50 um apart and in columns 25 um apart, centred on the block. Columns alternate between ``VDD`` and ``VSS``, and the centre column is ``VDD``. On this outline that is 19 columns by 5 rows, 45 ``VDD`` pads and 50 ``VSS`` pads. Each pad feeds the M9 straps of its net that run under it. A bump map with a wider pitch or another assignment of nets changes the IR drop, and the analysis must then be run again with the new feed points.

Static IR drop is held to 2.0% of the supply in the top level and 1.0% in each partition, because the two add up and the block is allowed 3% per rail. The drop is measured from the pads inward, and the SoC's package and bumps are outside this budget. The analysis takes 3 mW for each ring SRAM (256x256), 1.5 mW for each burst SRAM (256x128) and 1 mW for each decision SRAM (256x64). Sign-off measured 1.38% on VDD and 1.30% on VSS at the top in run 11, and 0.14% in the partition in run 10.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final databases of both levels (``HANDOFF_TOP_RESULTS`` and ``HANDOFF_PARTITION_RESULTS`` select other results folders, ``HANDOFF_OUT`` another output folder). It fails when an input is missing, and when a partition view is older than the routed partition. It takes about four minutes, most of it in the three timing-model sessions of the top. Corners are ``slow`` (SS, 0.63 V, 100 C), ``typ`` (TT, 0.70 V, 25 C) and ``fast`` (FF, 0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - source
   * - ``gds/urbanax_eq.gds``
     - the block with the four partitions merged
     - the top's ``6_final.gds`` (finish stage)
   * - ``gds/eq_partition.gds``
     - the partition alone
     - the partition's ``6_final.gds``
   * - ``lef/urbanax_eq.lef``
     - abstract of the block, with its supply grid as pins
     - ``write_abstract_lef`` on the top's ``6_final.odb``
   * - ``lef/eq_partition.lef``
     - abstract of the partition, as the top was built with it
     - ``make abstract-partition`` on the partition's ``6_final.odb``
   * - ``lib/urbanax_eq_CORNER.lib``
     - timing model of the block
     - ``write_timing_model`` on the top's ``6_final.odb`` with its parasitics and the partition's Liberty, one session a corner
   * - ``lib/eq_partition_CORNER.lib``
     - timing model of the partition, as the top was built with it
     - ``make abstract-partition``, one session a corner
   * - ``verilog/LEVEL.v``
     - netlist without physical-only cells
     - each level's ``6_final.v``
   * - ``spef/LEVEL_CORNER.spef``
     - parasitics
     - each level's ``6_final.spef``, copied
   * - ``sdc/LEVEL_MODE.sdc``
     - constraints of ``func`` and ``shift``
     - ``constraints/LEVEL.sdc`` with ``set ::env(SIGNOFF_MODE) MODE`` as its first line

Notes on the views:

- The SPEF is the one that the flow extracts at the end of routing (or its ECO step at the top), with OpenRCX and the PDK's rules. ASAP7 has one set of extraction rules, so the same parasitics serve all three corners, and each corner's file is a copy.
- The SDC takes its mode from the environment variable ``SIGNOFF_MODE``, which the first line fixes. It sources ``/opt/signoff/sdc.tcl`` from the sign-off installation, whose ``at_mean_arrival`` names the register nearest the mean clock arrival as the reference pin of each port delay.
- The timing models are written from the ``func`` constraints as the flow reads them, with ``scan_en`` not held, so the scan paths are timed on the functional clocks as well. Source latency is set to 0 first, because ``write_timing_model`` would add it to each arc.
- ``write_timing_model`` writes no arcs for ports whose registers are clocked by a clock generated inside the block (``lite_clk`` and ``eq_clk0`` to ``eq_clk3``). The block's timing model therefore has no arcs on the AXI ports and on scan chains 5 to 21, and ``lite_clk_out`` is related only to itself. These ports must be timed on the netlist with its SPEF and SDC. The partition's model is complete, because its one clock enters at a port.
- The SRAMs have typical Liberty views only and carry a 10% derate. Any arc through an SRAM is therefore an estimate.

What is not signed off
----------------------

Release 1.1 is not signed off, because the project's clock report fails the specification's clock targets, which stay listed in ``signoff/pending``. In run 16, one ``make -j2 signoff`` from a clean checkout, ``signoff run`` gives the partition SIGNOFF PASS with 29 checks and the top SIGNOFF PASS with 30 on the same build's partition files (runs/16_release.rst, where its flat timing is given too). The figures below are release 1.0's: the partition on run 10 (SIGNOFF PASS, 28 checks) and the top on run 13 (SIGNOFF PASS, 29 checks, on the same partition files). Run 13 is run 11's routed top after the second, third and fourth ECO rounds of ``make eco-top``.

Sign-off times the top on the partition's Liberty views. Flat timing (``make flat-timing``) reads both netlists with sign-off's parasitics of run 13 and checks those views against the layout:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, Liberty (ps)
     - setup, flat (ps)
     - hold, Liberty (ps)
     - hold, flat (ps)
   * - func, SS
     - +10.2
     - +9.9
     - +24.6
     - +24.6
   * - func, TT
     - +148.8
     - not run
     - +25.8
     - not run
   * - func, FF
     - +219.8
     - +217.6
     - +20.0
     - +5.3
   * - shift, SS
     - +7,070.1
     - +7,080.9
     - +24.6
     - +24.6
   * - shift, TT
     - +7,307.1
     - not run
     - +25.8
     - not run
   * - shift, FF
     - +7,435.0
     - +7,439.0
     - +20.0
     - +5.3

The setup figures in function are the paths from ``soft_ready`` into the soft-bit port registers. Flat hold at FF is the partition's own +5.3 ps, the same flat and alone, at a decision SRAM's write data; the Liberty view holds for the partition's own paths. The flat sessions run at SS and FF only.

Open, as the project's own check: the clock report's insertion targets for the top tree, the regional gates and ``lite_clk`` (runs/13_clock_report.txt, 30 figures over). Sign-off's clock checks, which judge clock slew, pulse width and the port skew of every clock, pass.

Idle power, from the testbench's idle window against the window with all four partitions busy on the routed netlists of run 13 (``scripts/idle_power.sh``), is 5.138 mW against 67.233 mW of standard-cell power, 7.64% against the 15% limit, with every net of both levels traced.
