Run 20: floorplan revision 2.1 for the mended netlist
=====================================================

Run 19 built the partition from the mended RTL in revision 2's outline, and its cells after synthesis took 9,741.6 um2 against run 10's 9,448.1. Under the plan's definition (cells and SRAMs over the core less the partition footprints, at the floorplan with the synthesized netlist) the partition then started at 56.0%, outside 54% within a point, and CI's floorplan check failed on it:

.. code-block:: text

   FAIL  floorplan/eq_partition/utilization           56.0% = (9,742 + 2,107 um2) / 21,147 um2 of core less partitions (plan 54% +-1)

Run 20 lays both levels out again in revision 2.1 of the floorplan (commit ``9eb6608``), in the project's build folder, with run 19's synthesized partition kept (its stamp matches). Figures are at SS in function unless named.

Choosing the outlines
---------------------

Two ways were open: a smaller factor, or a larger partition. ABC's area script was tried on the partition in a separate build folder, and gave 12,922.9 um2 for the whole partition against 11,243.5 with the flow's delay script, so synthesis offers no way out, and the factor's arithmetic was not redesigned. The partition's die may grow to 22,300 um2 (the lock), at 2.44:1 within 0.01 (the floorplan check), with a width 0.024 um more than a multiple of the M5 pitch (mirrored copies at the top). Of every core of whole sites and rows inside those bounds, the largest is 4,244 sites by 349 rows:

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2
     - revision 2.1
   * - partition core
     - 227.016 x 93.150 um (2.44:1)
     - 229.176 x 94.230 um (2.43:1)
   * - partition die
     - 229.176 x 95.310 um, 21,843 um2
     - 231.336 x 96.390 um, 22,298 um2 (lock 21,200 to 22,300)
   * - partition utilization, mended netlist
     - 56.0%
     - 54.9%
   * - top die
     - 474.444 x 296.460 um, 140,654 um2
     - 477.360 x 298.350 um, 142,420 um2 (lock 136,400 to 143,400)
   * - top utilization
     - 52.4%
     - 52.4%
   * - channels, vertical / horizontal
     - 11.88 / 11.83 um
     - 11.88 / 11.61 um
   * - band ends, strip under the SRAMs
     - 16.6 and 16.3 um, 7.5 um
     - 17.9 and 17.9 um, 7.3 um

The top keeps 1.6:1, and its core was chosen so that the 2 x 2 block, snapped to the 0.432 um macro grid, fits its width, the strip under the SRAMs stays about 7.3 um, and the band's ends stay equal. The partition's figures sit at their limits: its die is 2 um2 under the lock, and its utilization 0.1 point inside the tolerance.

Floorplan checks
----------------

The partition's floorplan check on its legal placement (``make check-floorplan-partition``):

.. code-block:: text

   PASS  floorplan/eq_partition/outline               die 231.336 x 96.390 um = 22,298 um2 (locked 21,200-22,300), core 229.176 x 94.230 um, 2.432:1 (plan 229.176 x 94.230), margins 1.080 1.080 1.080 1.080 um (plan 1.08), as DIE_AREA and CORE_AREA
   PASS  floorplan/eq_partition/utilization           54.9% = (9,742 + 2,107 um2) / 21,595 um2 of core less partitions (plan 54% +-1)
   16 passed, 0 failed

The top was floorplanned and placed in a separate build folder on views of the new partition written from its placement (``PARTITION_VIEW_STAGE=3_place``), to print the pad feed points of the new outline for the sign-off configuration (``make power-sources``, commit ``9902880``) and to run the top's floorplan check ahead of the partition's routing. The check found two faults of its own on that trial. It expected ``core_rst_n`` on the west edge, where the flow has put it on the east edge since its synchronizer moved beside the ``soft_`` ports, and it had reported the same on run 19's top. It also followed a partition's scan port through at most four buffers, and on the trial ``scan_out[13]`` leaves ``u_partition1`` through five (two placement buffers and three wire repeaters), so that it read the port as the top's own and expected it west. Both are mended, and on the trial's placement:

.. code-block:: text

   PASS  floorplan/urbanax_eq/outline                 die 477.360 x 298.350 um = 142,420 um2 (locked 136,400-143,400), outline 1.600:1 (plan 1.6:1), margins 1.080 1.080 1.080 1.080 um (plan 1.08), as DIE_AREA and CORE_AREA
   PASS  floorplan/urbanax_eq/utilization             52.4% = (4,697 + 22,344 um2) / 51,556 um2 of core less partitions (plan 52% +-1)
   PASS  floorplan/urbanax_eq/macros/channels         vertical 11.880 11.880 um, horizontal 11.610 11.610 um (plan 11 to 12), vertical channel middle 0.096 um from core_clk (at most 2)
   PASS  floorplan/urbanax_eq/macros/band_spacing     pair channels 20.318 20.318 20.318 20.318 um (plan 20), hub 90.302 um, 0.101 um off the vertical channel (plan 90, centred), ends 17.928 and 17.942 um (plan 18), strip 7.290 um (plan 7.3)
   PASS  floorplan/urbanax_eq/power/feed_points       [power] of urbanax_eq.toml against the points printed from the floorplan: VDD 135 against 135 and VSS 150 against 150, 0 differ (make power-sources prints them)
   24 passed, 0 failed

The trial top's placed timing on those views was +25.5 ps with ideal clocks.

The flat timing sessions (``scripts/sta_sessions.py --placed``, function at SS only) ran on the trial's two placed databases, the first real session for the regional gates' enable figure of commit ``7c8a814``. ``scripts/flat_timing.py`` printed it for all four gates:

.. code-block:: text

   func   slow   gate enable setup (ps): u_eq_gate0 623.1, u_eq_gate1 619.4, u_eq_gate2 629.8, u_eq_gate3 630.3

These are placement figures with ideal clocks, not the routed figure that the specification asks for. The same trial read -0.8 ps of flat setup at ``u_softbit_collector/soft_last`` with ideal clocks.

The trial went on through the top's tree and global routes, and its trunk and balancing scripts ran in the new outline, but its timing says nothing of the real top: setup read -1,342.8 ps at ``u_softbit_collector/soft_data[12]`` after the tree, from ``u_partition2/result_valid``, because a partition without its own tree presents all its flops' clock pins at ``eq_clk`` (2,363.7 fF on ``u_eq_gate2``, 4,063.6 ps of slew). It was stopped in the repair stage.

The sixth ECO round
-------------------

The new top runs five ECO rounds after routing. The sixth put a delay cell below the local buffers of the soft-bit output registers; run 18's sixth round read +67.70 ps at those registers and put in none, because the skid registers stand in the output registers' column. Commit ``277f311`` takes it out of the flow; ``flow/urbanax_eq/eco_port_delay.tcl`` stays in the tree and runs at commit ``9eb6608``.

Partition
---------

The partition's placement, tree and global routes on the new core:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement (``flow/report_place.tcl``, ideal clocks)
     - setup +111.2 ps, hold +1.7 ps
   * - tree and global routes, after the repair
     - setup +56.85 ps, hold +19.80 ps
   * - detailed routing
     - 94.5 min at twelve threads beside CI and the trial top, 27.1 GB; 0 violations

``signoff run --record`` on the routed partition (commit ``27252b6``) failed one check:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 267 s
           fail slew/func/SS: 4 pins over; worst u_bank/_4113_/A 0.3473 ns (at most 0.32), u_bank/_6720_/C 0.3409 ns (at most 0.32)
           fail slew/func/FF: 11 pins over; worst u_channel/_7118_/B 0.3258 ns (at most 0.32), u_channel/_7119_/B 0.3257 ns (at most 0.32)
   figures: ... die_area_um2=22298 core_area_um2=21595 cell_area_um2=10166 wire_length_um=3.6148e+05 power_mw=10.061 period_ns=1.1111 setup_slack_ns=0.056258 hold_slack_ns=0.011611 ...
   SIGNOFF FAIL eq_partition (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 19's partition, in the smaller core, had passed ``electrical``. The stock flow repairs slew on placement and global-route estimates without a margin, so a net that it leaves just under the limit can end over it on its routed wires. The metric bank's four pins sit on one net, ``u_bank/_4112_/Y``, which drives three loads. The partition now has an ECO stage on its routed database, as the top has (``make eco-partition``, ``flow/eq_partition/eco_slew.tcl``): extraction in a session of its own, ``repair_design`` at SS and FF on the extracted routes with 10% of slew and capacitance margin, legalization of the changed cells, and the changed nets routed again by the top's ``eco_reroute.tcl``. Fill and finish follow it. On run 20's routes the session read 4 pins over at SS, inserted 4 buffers on 3 nets and resized one cell, and read no pin over afterwards; setup stayed at +56.26 ps.

The first reroute kept the unchanged nets' wires, as the top's rounds do. It stopped at 70% of the detailed router's first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_whitener/g_white_tap\[1\].column\[81\]$_DFF_P_/SE does not have access point

The flop, its net and every cell within 3 um were unchanged, and the nearest changed cell is about 30 um away, so the cause was not found. The stage now routes every signal net again (commit ``bb32f4c``). The first such reroute was cut by the end of a session. ``make abstract-partition`` on commit ``563926e`` then ran the stage from its start on the kept routing stage, followed by finish and the views:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction, slew repair (``eco_slew.tcl``)
     - 4 buffers on 3 nets and one cell resized; setup +56.26 ps, hold +8.53 ps at FF in the session
   * - detailed routing of every signal net from its guides
     - 100.5 min at twelve threads, 28.6 GB peak; 21,990 violations after the first pass, 0 at the end
   * - fill and finish; GDS; views (three corners, a session each)
     - 8 min; 30 s; 3.4 min

``signoff run --record`` on the repaired partition (out folder ``build/signoff/eq_partition_r20eco``, 2,143 s at six jobs) passed, and its figures are in ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 476 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  clocks       10 of 10 items passed, 1150 s
   PASS  drc          3 of 3 items passed, 2024 s
   PASS  mutants      2 of 2 items passed, 2143 s
   figures: ... cell_area_um2=10166 wire_length_um=3.6141e+05 power_mw=10.061 period_ns=1.1111 setup_slack_ns=0.049903 hold_slack_ns=0.008644 ...
   SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the ECO
     - after the ECO and the reroute
   * - worst slew at SS / FF
     - 0.3473 / 0.3258 ns, 4 and 11 pins over 0.32
     - 0.2593 / 0.2439 ns, none over
   * - setup at SS
     - +56.3 ps
     - +49.9 ps
   * - hold, worst corner
     - +11.6 ps
     - +8.6 ps
   * - clock slew at TT
     - 55.5 ps (60)
     - 55.6 ps (60)
   * - IR drop, VDD / VSS
     - 0.14% / 0.16%
     - 0.14% / 0.16%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The reroute of every net moved setup by 6.4 ps and hold by 3.0 ps. Clock slew at 55.6 ps is 4.4 ps inside its limit. The picture ``20_partition_routed.jpg`` is of this database (``scripts/layout_image.tcl`` on ``6_final.odb``).

Top
---

Before the slew failure was known, ``make final-top`` built the top on the partition's pre-ECO views through placement, the tree and balanced global routes. The balanced global routes read -98.0 ps of setup at SS (run 19: -179.8 ps). The run was stopped in the repair stage, because the repaired partition changes its views.

``make final-top`` on commit ``11d4f8e`` then built the top from its floorplan on the repaired partition's views, with the top's RTL of commit ``a7b9020`` (the FIFO's read side held after a core reset); synthesis of that RTL had run on commit ``a7b9020``. The figures are the flow's own, at SS in function unless named:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, placement
     - 2 min, 15.4 min
     - setup +21.2 ps, hold +0.8 ps with ideal clocks
   * - tree
     - 4.3 min
     -
   * - global routes, balanced
     - 8.7 min
     - no overflow (14.4% of resources used); setup -153.0 ps
   * - repair on the global routes
     - 13 min
     - setup +20.09 ps at SS; hold -13.91 ps at FF and -27.07 ps in shift after their steps
   * - detailed routing and its repair, both corners loaded
     - 62.0 min
     - router 0 violations; setup +1.55 ps, hold -63.09 ps as the two-corner session reads them; after its repair -23.43 / -60.67 ps, 119 cells routed again

The routing stage's repair loads both corners, where the generated clocks' latencies mix, and it made setup worse here. The ECO rounds, one corner a session, follow it. Round 1 read shift hold +30.18 ps after its shift step (305 cells), and in function setup -69.70 ps and hold -15.71 ps before its repair and +7.22 / +20.01 ps after it, with 3,358 nets changed. Round 1 took 39 min with its routing.

Round 2 read round 1's routed result at -81.04 ps of setup at SS. Its setup step took out 69 hold cells that routing had left on setup paths (in the FIFO, the ring write paths and the collector) and reached +20.40 ps; shift hold went from -32.47 to +25.06 ps, hold at FF from -33.16 to +20.16 ps, hold at TT stayed at +23.45 ps, and its last setup step read +27.39 ps, with 1,695 nets to route again. Its five steps took 8 min. The reroute, which keeps the unchanged nets' wires, stopped 41 s into the router's first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ring0/row_data\[208\]$_DFF_P_/SE does not have access point

as the partition's keep-wires reroute had, at an unchanged flop. Since commit ``66e847a`` the top's rounds run the reroute through ``flow/urbanax_eq/eco_reroute_retry.tcl``, which reads such pins from the router's messages, takes out the wires of every net on their cells and runs the router again, at most three times. ``eco_reroute.tcl`` itself is unchanged, because the partition's ECO stage takes it as an input. The round's reroute was then run by hand with the rule's command on the round's own databases, with the same retry written inline in a working copy of ``eco_reroute.tcl``:

.. code-block:: text

   [WARNING FLW-0979] ECO: 1 pins without access, 4 wires taken out, routing again

The second attempt passed pin access and finished the router's first pass (3,107 violations), and then stopped at the start of the second pass on another unchanged flop:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ring2/row_data\[162\]$_DFF_P_/D does not have access point
   [WARNING FLW-0979] ECO: 1 pins without access, 5 wires taken out, routing again

Both pins are on ring row registers. The third attempt was running when the session ended, so round 2 has no result and no stamp, and the next ``make final-top`` runs the round again from its first step. Since a new pin can appear at each attempt, the wrapper now takes out every signal wire after its third attempt and routes the whole design from its guides, as the partition's ECO stage does (``FLW-0980``). That fallback has not yet run.

``make final-top`` on commit ``284040f`` ran round 2 again from its first step; its steps read the same figures (last setup step +27.39 ps, hold +24.85 ps as that step reads it; 5 cells and 11 nets changed in its setup step). The reroute met the same two pins in the same order (``FLW-0979`` twice), and the third attempt ran to its end without a new one. That attempt, though, began its first pass with 2,253 violations at 10%, the count at which the second attempt had stopped, and ended its 64th pass with exactly 2,253 (394 shorts on M2 and 457 on M3 among them): a router stopped by DRT-1231 leaves its state to the next call in the same session. The first pass of the kept-wire reroute had left 3,107 to 5,421 violations, where the routing stage's pass from guides over every net left 1,458 and ended at 0 (29.8 min). The round's result (``5_2_route_eco2.odb``, 60 min from the start of its steps) was not used, and the make was stopped in round 3's first step.

Since commit ``36769d6`` the top's rounds route every signal net again from its guides (``flow/urbanax_eq/eco_reroute_guides.tcl``): the changed nets take new guides in the incremental window of ``eco_reroute.tcl``, the others keep the routing stage's, and every signal wire is taken out before the detailed router's first call. The retry wrapper has left the tree.

``make final-top`` on commit ``36769d6`` then ran the rounds from round 2's first step. Figures are the rounds' own, one corner a session, each step reading the database that the step before it wrote:

.. list-table::
   :header-rows: 1

   * - round
     - read at the start
     - changes
     - after its last step
     - routing every net from guides
   * - 2
     - setup -81.04 ps at SS (round 1's routes)
     - as in the first run of the round; shift step 97 cells
     - setup +27.39 ps, hold +24.85 ps
     - 13,237 violations after the first pass, 0 after the seventh (about 35 min)
   * - 3
     - setup +10.73 ps, hold at FF -11.95 ps, shift hold +4.62 ps
     - setup 13 cells, hold at FF 28 cells
     - setup +20.11 ps, hold +25.47 ps
     - 13,353 after the first pass, 0 after the fifth (about 40 min)
   * - 4
     - setup +20.52 ps, hold at FF +19.96 ps, shift hold +19.32 ps
     - 4 delay cells on ``lite_clk`` port registers (2 of 89 more than 100 ps before the mean of 549.2 ps); hold at FF 2 cells
     - setup +20.52 ps, hold +24.40 ps
     - 13,474 after the first pass, 0 after the seventh (33.3 min in the router)
   * - 5
     - setup +15.38 ps, hold at FF -8.36 ps, shift hold -8.73 ps
     - setup 58 cells to its 40 ps margin, shift 20 cells, hold at FF 65 cells, last setup step 4 cells
     - setup +40.57 ps, hold +24.99 ps
     - 13,933 after the first pass, 0 after the eighth (33.7 min in the router)

Routed from guides, setup at SS moved from each round's last figure to the next round's first by -16.66 ps (round 2), +0.41 ps (round 3) and -5.14 ps (round 4), and hold at FF, from each round's FF step to the next round's first reading, by -32.11 ps (+20.16 to -11.95), +3.57 ps and -28.70 ps. The routing from guides therefore still costs hold at FF, which the next round repairs; round 5's routed result has had no round after it.

Top sign-off
------------

Finish and GDS took 6 min and 28.8 s. ``make signoff-top SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` on the routed top first failed ``crossings`` on one unlisted crossing, ``u_dfe_ingest.u_fifo.read_binary[3]`` (``core_clk``) to ``u_read_pointer_sync.bit_sync[3].stage1_reg`` (``dfe_clk``): synthesis of the FIFO of commit ``a7b9020`` merges the read pointer's Gray bit 3 with its binary bit 3, as it merged the write pointer's, which the synchronizer entry already listed. Every other check that had ended by then passed. With the bit listed (commit ``8176db7``), the run was started again: SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt, faults, record), 19 figures written to ``runs/signoff.csv``; setup +25.1 ps, hold +16.1 ps, 33,523 cells at the top after synthesis, cell area 5,314.3 um2, power 89.57 mW, clock slew 31.7 ps at TT, DRC 0 violations on 288 of 1,440 windows (3,589 s of the run's about 60 min).

Its timing, one corner a session:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - +25.1 / +25.0 ps
     - +258.8 / +25.9 ps
     - +355.4 / +19.8 ps
   * - shift
     - +7,022.0 / +25.0 ps
     - +7,310.2 / +25.9 ps
     - +7,448.7 / +16.1 ps

Worst slew 0.3152 ns at SS (``place9205/Y``, limit 0.32). IR drop 1.11% on VDD and 1.01% on VSS. Mutants 28 of 30 over all modules and 17 of 20 in control logic; the survivors are all 1 and 2 and control 104 and 110, the equivalent or power-only mutants of the verification notes, and control 95 (the weight exponent's clamp in ``u_partition3``), which corner bursts 62 and 64 show at the partition and no run of the top's bench shows in ``u_partition3``.

``make flat-timing clock-report`` on the sign-off run's parasitics, with the flat sessions two at a time (8 sessions, about 28 min beside the top's sign-off run):

.. code-block:: text

   mode   corner  setup WNS   setup TNS  hold WNS   hold TNS endpoints  verdict  (ps)
   func   slow         25.1         0.0      24.9        0.0     77247  PASS
   func   fast        355.4         0.0       8.6        0.0     77247  PASS
   shift  slow       7024.0         0.0      24.9        0.0     77331  PASS
   shift  fast       7455.4         0.0       8.6        0.0     77331  PASS
   func   slow   gate enable setup (ps): u_eq_gate0 170.2, u_eq_gate1 228.1, u_eq_gate2 194.8, u_eq_gate3 172.4
   func   fast   gate enable setup (ps): u_eq_gate0 564.5, u_eq_gate1 593.2, u_eq_gate2 573.9, u_eq_gate3 566.9

The routed setup of the four regional-gate enable paths at SS is 170.2 to 228.1 ps (placed trial, ideal clocks: 619.4 to 630.3 ps). Hold inside the partitions is the same flat as alone at FF (8.6 ps) and 3.3 to 3.4 ps better at SS.

The clock report fails 12 figures: top flops at 504.5 / 509.1 ps at SS in func / shift and 352.9 / 354.5 ps at FF (350), the domain's skew 127.5 ps (100), ``lite_clk`` at 503.1 / 506.8 ps (420) with 94.4 ps of skew at SS and 94.6 ps at FF (80). The regional gates are at 130.2 to 131.3 ps (150), the partitions at 420.9 to 422.2 ps with 43.9 ps of skew (595, 80), the top's skew over its flops 60.4 ps, the partition's own tree 283.2 ps. The ring SRAMs' leads are -12.9 to +7.7 ps at SS, against the plan's 60.

Not run on this top: scan shift, idle power, SLVT share and the utilization check, which ``make signoff`` runs.
