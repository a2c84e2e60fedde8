Run 12: second and third ECO rounds, one corner a session
=========================================================

Run 12 keeps run 10's partition, whose recorded sign-off is SIGNOFF PASS, and continues from run 11's routed top (``5_2_route_eco1.odb``). Run 11 left setup, output setup, hold in function and in shift, and slew open. Run 12 repairs them in two more scripted rounds (``flow/urbanax_eq/eco_timing.tcl``, steps in ``TOP_ECO2_STEPS`` of ``flow/flow.mk``, ``make eco-top``), each of which routes only the nets that it changed.

Causes and fixes
----------------

- **Corners in one session.** Run 11's ECO loaded the slow and fast corners together. ``lite_clk`` is divided from ``core_clk``, and with both corners loaded its latency up to the divider was the slow one at the fast corner too, so hold repair put two HB4xp67 cells (492 ps at SS) on a ``core_clk`` to ``lite_clk`` path that sign-off did not need. A probe with three corners loaded read setup -307.6 ps where sign-off reads -97.2 ps. Every session of run 12 loads one corner, except shift, which has no divided clock, and a session at the slow corner with sign-off's parasitics reads exactly sign-off's figures (-97.22 ps setup, -5.09 ps hold).
- **Hold cells on setup paths.** The setup step takes out the hold cells that lie on paths short of 20 ps of setup at SS (27 cells, among them the two on ``axi_rdata`` and three on ``u_dispatcher/stream_row[7]``), repairs slew and setup, and writes the nets of every path within 150 ps of setup at SS (3,717 nets). The later hold steps at the fast and typical corners, and in shift, hold those nets dont_touch, so that they put their cells on the other branches.
- **Slew at the soft-bit outputs.** ``repair_design`` had put a BUFx2 (``wire11270``) on a 170 um wire in front of ``place8280``, and judged the new net without a wire. The sessions now estimate every net without an extracted wire from its placement, and the drivers of the slew misses that ``repair_design`` leaves are made two sizes stronger (``place9280`` to BUFx12, three BUFx2 on ``burst_data`` nets to BUFx4).
- **Shift between the lite and core trees.** In shift the lite mux takes ``scan_clk`` from the hub, ahead of the core tree's levels and without the divider, so the lite registers were clocked about 100 ps before the core registers at FF (means of 306.9 and about 407 ps). Run 11's shift session had counted the lite registers with the core tree and left their paths to the function session. Each bit of ``u_dfe_ingest/captured_sequence`` selects among many ``carrier_sequence`` registers, and a hold cell on one branch only moved the miss to the next. Six BUFx4 on the mux's scan input (``ECO2_LITE_SCAN_PIN``) delay the lite tree in shift alone. Core-to-lite hold in shift had +165.5 ps at FF, and the AXI inputs into the register bank, which lose the same delay, took 30 hold cells.
- **Routing only the changed nets.** Run 11 routed every net again, and its figures moved by up to 26 ps. Loaded from a routed database, the detailed router keeps the existing wires, but not after ``extract_parasitics`` has run in the session that saved the database, because extraction rewrites every wire in its own order. With the extraction in place, run 12's first routing reached 584,374 violations at 30% of the first pass, as run 11 had. Each step now reads parasitics from a session of its own (``eco_extract.tcl``). The incremental global router routes only nets that it knows, and 308 nets made by the steps kept no guides, so they are made again inside its window (``eco_reroute.tcl``).

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - corners
     - before
     - after
   * - setup
     - SS
     - setup -97.22 ps, hold -5.09 ps
     - setup +20.30 ps, hold +23.07 ps; 27 hold cells out, 79 cells and 215 nets changed
   * - shift
     - SS and FF
     - hold -17.78 ps between trees, -89.95 ps with the lite tree delayed
     - +25.14 ps; 409 cells and 615 nets changed
   * - hold
     - FF
     - hold -6.93 ps (87 endpoints under 20 ps)
     - +20.00 ps; 166 cells and 358 nets changed
   * - hold
     - TT
     - hold -4.88 ps (1 endpoint)
     - +23.93 ps
   * - setup (check)
     - SS
     - setup +23.32 ps, hold +27.62 ps, no slew miss
     - unchanged

The second round routed 1,173 changed nets, with 832 violations at 30% of the first pass and none after the fifth, in 43 minutes at seven threads (15.3 GB). Sign-off on the finished top (``signoff run --only slack,clocks,electrical``) then read:

::

   output_setup/func/SS: -0.052593 ns, soft_data[12]; 2 of 90 endpoints
   hold/shift/FF: -0.001724 ns, u_dfe_ingest/u_fifo/storage[729] to u_dfe_ingest/discard_increment[1]; 1 of 14746
   slew/func/SS: 1 pins over; worst wire12723/A 0.39 ns (at most 0.32)

Third round
-----------

The third round runs the same steps on the second round's routed top (``5_2_route_eco2.odb``). Its setup steps put a repeater halfway on each wire of more than 60 ps on a path short of setup (``ECO_SPLIT_WIRE_PS``): three wires on the ``soft_data[12]`` and ``soft_data[17]`` chains, of 123.7, 82.4 and 70.0 ps. The steps changed 6, 18, 20, 0 and 1 cells, and routing them took 38 minutes at eight threads (18.5 GB), with 281 violations after the first pass and none at the end.

The ``soft_data`` chains did not close. The soft-bit port registers sit at the east end of the horizontal channel (y = 106 um) and the ``soft_data`` ports on the east edge beside the SRAM band (y = 206 to 211 um), with ``u_partition3`` between them. The repeater for the wire from ``wire12724`` to ``wire12723`` was placed at the midpoint, over the partition, and legalized 50 um away beside its load, so the wire still takes 197 ps at SS. A first pass of the third round placed the lite delay a second time, and was stopped and run again from its shift step once the delay was made to count the cells already in place.

Sign-off before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12, second round
     - run 12, third round
   * - func setup at SS
     - -97.2 ps (4 endpoints)
     - met
     - met
   * - output setup at SS
     - -89.9 ps at ``soft_data[17]``
     - -52.6 ps at ``soft_data[12]`` (2 endpoints)
     - -50.5 ps at ``soft_data[12]``, -8.4 ps at ``soft_data[17]``
   * - func hold, worst corner
     - -14.1 ps at FF (8 endpoints)
     - met
     - met
   * - shift hold, worst corner
     - -14.9 ps at FF (11 endpoints)
     - -1.7 ps at FF (1 endpoint)
     - met
   * - worst hold of both modes
     - -14.9 ps
     - -1.7 ps
     - +20.0 ps
   * - slew at SS
     - 0.565 ns, 16 pins
     - 0.390 ns, 1 pin
     - 0.361 ns, 1 pin (``eco_repeater_013042/A``)
   * - clocks check
     - passes
     - passes
     - passes

What failed or went unchecked
-----------------------------

- The two ``soft_data`` outputs and the slew on their chain stay open, because their registers and ports are on opposite sides of a partition. Moving the ports to the east end of the horizontal channel, or repeaters in the strip east of ``u_partition3``, is the next step.
- The incremental global router takes only nets that it knows. Without the nets made again in its window, 308 nets of the second round had no guides, and the first full routing of that round ended after 54 minutes with unrouted nets and no database.
- The clock report's insertion targets are missed as in run 11; the ECO rounds did not change the trees except for the lite tree in shift.

Top sign-off
------------

The recorded whole run (``signoff run signoff/urbanax_eq.toml --record``) on the third round's top is SIGNOFF OPEN with 27 checks passed, among them DRC (288 windows), LVS, IR drop (1.38% on VDD, 1.30% on VSS), rtl, gatesim, mutants, crossings, macros, clocks and levels on the partition's recorded pass. Slack and electrical stay open under their pending rows:

::

   output_setup/func/SS: -0.050476 ns, soft_data[12]; 2 of 90 endpoints miss, by 0.05887 ns in all
   slew/func/SS: 1 pins over; worst eco_repeater_013042/A 0.361 ns (at most 0.32)

Own checks on the same databases: scan shift passes on all 22 chains, idle power is 5.139 mW against 67.234 mW (7.64%, every net traced), SLVT 0% of 332,496 cells, flat timing fails only at the two outputs (-50.6 ps), and the clock report fails 30 figures as in run 11 (runs/12_clock_report.txt).
