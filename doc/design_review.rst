Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second set of cases, also found by reading, was worked into the specification later. The table keeps each failing case, its severity, the fix, and the test or run that covers it. Run names are the testbench's plusargs (doc/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The regional gate closed right after dispatch. The partition's ``idle`` froze at 1 when its clock stopped, so a close rule on "idle and drained" fired before the partition had seen the burst, and the burst was lost on every dispatch to an idle partition.
     - serious
     - A busy flag per partition, set at assignment and cleared when the collector accepts the burst's last result word. The gate enable is busy, core reset or test mode.
     - ``test=workload`` (four bursts back to back on each partition) and the RTL assertion in the dispatcher that no beat goes to a partition whose gate enable is 0
   * - 2
     - The two FIFO pointers were reset by independent resets. A front-end reset alone moved the write pointer by several Gray bits at once, and a core reset alone held the read pointer while writes wrapped, so samples were replayed or reordered.
     - serious
     - Only the core reset sets both pointers to 0, and its minimum length holds the read side in reset until the write pointer has settled there. A front-end reset stops the writes and keeps the pointers, and the read side steps through the entries still held and discards them, so no pointer jumps (row 38). Samples are discarded and counted until both sides are out of reset.
     - ``test=reset_dfe``, ``test=reset_core``, every later burst checked against the model
   * - 3
     - A burst was complete on the single tag (155, 1). A core reset in symbol 40 left stale rows in the ring and the burst came back with good status, and a replayed tag queued a burst twice.
     - serious
     - Per-carrier tag continuity. A window with a missing or repeated tag, or a reset inside it, is dropped and counted, and completion fires once a window.
     - ``test=framing``
   * - 4
     - Partition flops between 250 and 400 ps with top flops near 300 ps gave a 150 ps window against the 100 ps domain skew limit, and an RVT tree of 52,000 cells would not fit.
     - serious
     - One 100 ps window for every register of ``core_clk`` and its gates, enable registers included. Partition tree at most 200 ps from its pin with LVT clock buffers.
     - clock report on the routed design at every corner, and flat timing (not yet run)
   * - 5
     - With the gates in the middle channel, partitions 0 and 3 had their clock pins about 99 um behind partitions 1 and 2, so their flops lagged by 60 to 210 ps.
     - moderate
     - A trunk strip along the south edge with a balanced spine to four gates, each under its partition's clock pin.
     - floorplan script and the floorplan check, then the clock report per gate (not yet run)
   * - 6
     - Training sequence, enable and timeslot were read at dispatch, so a write for the next timeslot changed a queued burst and every header carried the next timeslot's number.
     - moderate
     - The pending entry captures them at completion, and the partition echoes the timeslot. A write applies to bursts completed after its write response.
     - ``test=axi``
   * - 7
     - Counters on ``lite_clk`` missed half of the one-cycle ``core_clk`` events, and a one-cycle ``lite_clk`` strobe acted twice in ``core_clk``.
     - moderate
     - Counters on ``core_clk`` in the dispatcher. Strobes into ``core_clk`` qualified by the divider phase.
     - ``test=overrun`` and ``test=axi``
   * - 8
     - A port accepted a transfer in the first cycle of its reset, so a write completed as the flops cleared and its response never came.
     - moderate
     - Ready and valid outputs gated by the asynchronously asserted synchronizer output.
     - ``test=reset_lite``, ``test=reset_core``, ``test=reset_dfe``
   * - 9
     - A synchronous core reset of the divider stopped ``lite_clk`` and froze an AXI read, and an unreset divider was unknown in four-state simulation.
     - moderate
     - The divider is cleared only while both core and lite resets are asserted.
     - ``test=reset_core`` (AXI read in flight) and the four-state simulation (not yet written)
   * - 10
     - One source point a bump at a 50 um pitch would give the ring SRAMs alone about 1.8% of the top's 2.0% IR share.
     - moderate
     - Feed points spread on the M9 straps under 16 um pads at a 50 um pitch.
     - ``signoff run`` ir check at the top (not yet run)
   * - 11
     - The locked cell limits are twice the estimates, so synthesis could reach three times the estimate and pass the size check.
     - serious as raised
     - No change. The counts are estimates and the limit is a ceiling. ``BM_UNITS`` is set to bring the partition nearest its estimate, and each synthesis reports the count against 14,000 and 26,000.
     - cell count table in runs/
   * - 12
     - The timeslot number in the header had no source or advance rule. With a count per carrier advanced on completed bursts, a lost sample made every later burst of that carrier carry the wrong number. A block-wide count captured at completion gave late carriers the next timeslot's number.
     - serious
     - One block-wide 16-bit number that advances once a timeslot, dropped windows included (armed by symbols 64 to 127, advanced by the next symbol below 32), latched by each carrier when its window opens.
     - ``test=framing``
   * - 13
     - Strict alternation of 156 and 157 symbols averages 156.5, not 156.25. A front end that keeps GSM timing sends 157, 156, 156, 156, so an ingest unit that expected alternation broke one window in four.
     - serious
     - Symbol 0 is accepted after symbol 155 or 156 in any timeslot. The testbench drives 157, 156, 156, 156.
     - ``test=workload``, ``test=framing``
   * - 14
     - A core reset of 8 cycles between two ``dfe_clk`` edges released the read side while the write pointer still held 5, so five stale samples were read and the write pointer then jumped by three Gray bits. A stopped ``dfe_clk`` gave the same fault.
     - serious
     - The read side stays cleared until the write side's clear, synchronized into ``core_clk``, has been released. Each reset's minimum low time is counted in the slowest clock that it clears. After a core reset the read pointer stays at 0 and nothing is read or discarded until that release, so that a write pointer left in place by a stopped ``dfe_clk`` is never compared against.
     - ``test=reset_sweep``, ``test=reset_core`` (its second part stops ``dfe_clk`` during the core reset)
   * - 15
     - Full load was undefined. Against the workload average the partitions are busy at most 35% of the time, so the 15% idle limit could not be met by any gating.
     - moderate
     - Full load is the average power while all four partitions are processing bursts, a window that the workload run prints.
     - ``test=workload`` and ``test=idle`` windows, and ``scripts/idle_power.sh``, which has not yet run end to end
   * - 16
     - During a joint core and lite reset the divider is held, so ``lite_clk`` stops and the lite registers, whose resets are synchronous, see no edge while in reset. From an unknown start they left reset in any state. When the synchronizer's clear was then derived from logic rather than from the port, a random start also left ``axi_awready`` and ``axi_bvalid`` high through the reset.
     - moderate
     - The port alone drives the synchronizer's asynchronous clear, and a synchronous hold keeps it in reset until two core cycles after the divider restarts, so the lite registers are cleared by the first lite edges.
     - ``test=reset_all``, ``test=reset_lite``, and the four-state simulation ``scripts/xcheck.sh``
   * - 17
     - Found at placement, as an architecture change. The path from a partition's ``idle`` pin through the choice of a free partition to the gate enable register in the trunk strip crossed about 200 um and missed setup by 264 ps at SS.
     - serious
     - ``idle`` and the gate requests are registered beside the dispatcher. The first gated edge comes 3 cycles after the dispatch decision, within the limit of 4.
     - runs 2 and 3 in runs/, and the RTL assertion that no beat reaches a closed gate in every bench run
   * - 18
     - Found by the four-state simulation. ``soft_last``, ``axi_bresp`` and ``axi_rresp`` were unknown from reset until the first transfer on their channel, while their valid was 0.
     - minor
     - The three registers are reset. The top's routed layout of run 7 predates the change.
     - ``scripts/xcheck.sh``, and all twelve bench runs
   * - 19
     - Floorplan revision 2. The 100 ps domain window rested on a partition tree of 200 ps, but the first partition's stock tree took about 283 ps for a reach of 240 um. Scaled to the new reach of 206 um it is about 243 ps, so partition flops would reach about 410 ps against top flops from 270 ps, a window of about 140 ps.
     - serious
     - The partition's own tree is held to 220 ps, measured by a trial at the tree stage in the new shape before the outline was frozen. Top flops are planned at 290 to 350 ps and partition flops at 300 to 390 ps.
     - the tree trials on the placed partition of run 9 (runs/09_floorplan_r2.rst), then the clock report on the routed design at every corner. The trials read 287.6 ps at best, so the 220 ps is missed (signoff/pending)
   * - 20
     - The interface note still put ``eq_clk`` in the middle of the partition's south edge, opposite the signal pins. In no orientation do both face the horizontal channel, so no gate can stand under the clock pin in the channel, and the lower-left partition's clock pin would sit on the die's south edge.
     - serious
     - ``eq_clk`` is in the middle of the partition's north edge among the other ports.
     - floorplan check (pin sides) on the partition and on each placed instance at the top
   * - 21
     - The band is 91.9 um by 472 um. SRAMs (266 um), four 25 um pair channels and a 100 um hub leave 3 um at each end, about 275 um2, against about 570 flops of AXI registers and soft-bit port registers at the east end and about 390 front-end flops at the west end.
     - serious
     - Pair channels of 20 um and a hub of 90 um leave about 17 um at each end, and the strip of about 7.5 um under the SRAMs joins the ends to the hub.
     - top placement of run 9: the layout picture of the band and the placed timing of the ``soft_``, ``axi_`` and ``dfe_`` ports
   * - 22
     - The plan's statement that synthesis stays inside the cell ceilings holds only if the ceilings exceed 46,900 and 21,600 cells, and the plan did not state them.
     - serious as raised
     - The ceilings are 52,000 and 28,000, so the size check allows 78,000 and 42,000 against about 70,000 and 32,000 measured, and the plan states them.
     - ``signoff run`` size check at both levels
   * - 23
     - The lite budget of 100 + 57 + 250 ps left 13 ps for the mux after the divider, which costs 31 to 54 ps at SS, so a tree built to its budget would give about 440 ps against 420.
     - minor
     - About 45 ps is counted for the mux, and the lite tree is capped at 210 ps.
     - clock report, ``lite_clk`` insertion
   * - 24
     - The divider and the phase register are scan flops. A pattern can load them apart, and their only common clear needed both resets, so a core reset after test left every strobe one core cycle late and the agreement check failed.
     - minor
     - Both are cleared while ``test_mode`` is 1 as well as while both resets are asserted. Leaving test mode needs one capture edge or both resets (doc/interface.rst).
     - the RTL assertion that the two agree in every cycle outside test mode, and ``test=test_mode``, which leaves test mode, applies a core reset alone and checks a ``CONTROL`` clear. Loading the two apart needs a force, which the bench may not use, so that case was run only on a scratch copy of the bench (the assertion fired without the test-mode clear and held with it)
   * - 25
     - "Partition flops between 270 and 370 ps" was a 100 ps spread within one partition against the 80 ps limit, and it disagreed with the trunk section.
     - minor
     - One range, 300 to 390 ps across the partitions, each partition within 80 ps.
     - clock report per partition
   * - 26
     - The partition's two SRAMs (84 and 42 um) cannot stand in one column at a short end of a 93 um core, so side by side the 256x128's pins face the 256x64's back over 42 um.
     - minor
     - A gap of 5 um between them for the 256x128's pins, which rise to M5 over the decision SRAM.
     - partition placement and routing of run 9 with no overflow at the SRAM edge
   * - 27
     - Found by the testbench. With the phase register held cleared in test mode, ``lite_rise_cycle`` stayed 0 there, so a ``CONTROL`` clear in test mode was lost.
     - moderate
     - ``lite_rise_cycle`` is 1 throughout test mode, where every core cycle begins at a lite edge.
     - ``test=test_mode``, which now clears the counters in test mode
   * - 28
     - Found by sign-off's comparison with the RTL on run 9's top. Synthesis with flat register names turns an unpacked array into one packed register with element 0 at its top bit, so the netlist's ``last_phase[i]`` held carrier 15 - i, and the FIFO's ``storage`` bits took flat names with no RTL partner. 246 registers differed and 754 had no partner.
     - moderate
     - ``last_phase`` and the FIFO's ``storage`` are declared packed, which keeps every bit's index. Function is unchanged.
     - ``signoff run`` rtl check on a top netlist synthesized with the change (7 of 7 items pass), the bench (12 of 12), and the top's rtl check in run 10
   * - 29
     - Found by sign-off's IR check on run 9's top. The core grid stopped at the partitions' 2 um halo, right on the last rail of the channel's rows, so that rail got no via to M5 for 200 um at the east end and dropped 45 mV (6.44%).
     - serious
     - The grid's halo is 1.5 um on the partitions' long edges, so the M5 stripes pass that rail. The floorplan of run 10 has 117 vias on it east of x = 265 um, where run 9 had none.
     - ``signoff run`` ir check at the top in run 10
   * - 30
     - Found by LVS on run 9's top. The top was routed against the partition's abstract from its tree stage, whose obstructions left the 1 um core margins open, and the final partition routing used them. Eight top nets ran over partition 3's read-data wires in the merged GDS.
     - serious
     - The abstract obstructs the whole outline on every layer that the partition uses, from any stage, so the partition's routing no longer changes it.
     - ``signoff run`` lvs and macros checks at the top in run 10
   * - 31
     - Found in run 9's clock report. The top's branches were balanced on wires estimated from placement, and once routed the ring read trees ended about 100 ps after the ungated registers and the ring SRAMs 70 ps early, so the read data registers missed hold by 92 ps.
     - serious
     - The branches, the regional gates, the SRAMs and the ``dfe_clk`` tree are balanced again on the global routes' parasitics, and timing is repaired after that.
     - the clock report and sign-off timing of run 10
   * - 32
     - Found by sign-off on runs 11 and 12. The soft-bit port registers were placed at the east end of the horizontal channel and not at the band's east end beside the ``soft_data`` ports (row 21), so each output climbs through the sliver of about 1 um between ``u_partition3`` and the core edge on M2 and M3. Successive repair rounds strung up to nine buffers back and forth along the channel, and run 12 missed output setup by 50.5 ps with a slew of 0.361 ns.
     - serious
     - The fourth ECO round (``eco_ports.tcl``) rebuilds the chain of every ``soft_*`` output with less than 30 ps of setup along the route that the router takes, with a repeater at each end of the sliver. In run 14 (clock revision 3) the port registers stand beside their ports at the band's east end and the slivers carry routing obstructions, and the round left the flow: every ``soft_`` output had at least 299.8 ps of setup at SS after the first ECO round.
     - ``signoff run`` slack and electrical at the top in run 13 (output setup +35.5 ps, slew 0.3146 ns)
   * - 33
     - Clock revision 3. The hub's own tap had no levels to match the spine's two. Fed at the hub at 120 ps, the dispatcher, collector and FIFO read-side registers would land 200 to 260 ps after it, so top skew would be about 150 ps and the domain window about 175 ps, and the hub is too wide for one tap's leaves.
     - serious
     - The hub's registers and the channels' registers take a first level and taps of their own from the hub foot, as the band's west and east sides do. The dispatcher's table gate (1,040 registers) stands in place of a hub tap and drives a middle level and the leaves.
     - ``make tree-trial-top`` on run 14's placed top (runs/14_top_tree_trial.txt): before the balancing every class has 7 or 8 cells from the pin (hub 7 to 8, west 7 to 8, east 7 to 8, channel 8). The routed clock report of run 14 is still to run.
   * - 34
     - Clock revision 3. The regional gates' enable registers stood beside the gates, 160 um or more from any tap of the new spine, so they would be clocked about 240 ps ahead of the top registers.
     - serious
     - The four enable registers stand in the hub, in the row above the hub foot (``trunk.tcl``), on the hub's tree, and each enable runs to its gate as a wire that placement repair buffers.
     - run 14's placement and tree trial (the registers are sinks of the hub's taps). The routed timing of the enable paths and the clock report of run 14 are still to run; the bench's ``test=idle`` covers the enables' function, unchanged.
   * - 35
     - Clock revision 3. The top rows ended at 350 ps in func with no room for the trial's 20 ps, and in run 13 shift added 26 ps at every core sink.
     - serious
     - ``scan_clk`` goes from its pin straight to the core test mux, with no buffer, and the lite and dfe test muxes take it through buffers of their own.
     - ``make tree-trial-top``: the core mux's output at 59.6 ps in func and 66.3 ps in shift, 6.7 ps apart against the 5 ps planned (missed). Top registers 287 to 428 ps before the balancing and 380 to 466 ps after it, against 290 to 330 ps planned (missed).
   * - 36
     - Clock revision 3. The legs from the crossing were costed 35 ps to the gates and 45 ps to the hub though both have the same number of stages, and with the partition's measured 272 ps below its gate the domain window would reach 95 to 112 ps.
     - minor
     - The gates' leg has two stages from the mux (the root inverter and an inverter a side at the crossing, with no branch buffer), and the hub leg three (root, crossing and hub inverters). The partition's own tree was to be held to 200 ps with 40 ps of skew.
     - ``make tree-trial-top``: with the gates' leg through a branch buffer, gates at 189.5 to 189.8 ps and hub outputs at 179.0 ps; with LVT test muxes and no branch buffer, gates at 138.9 to 139.1 ps (150, met with under 20 ps spare) and hub outputs at 173.3 ps (125 planned, missed). ``make tree-trial-partition``: planned buffer levels 261.1 ps with 60.7 ps of skew, inverter levels 276.0 ps with 75.7 ps (runs/14_partition_tree_trial.txt, missed), so the partition keeps run 10's tree at 260.4 ps.
   * - 37
     - Clock revision 3. The ``dfe_clk`` tree was balanced to meet the old top tree in shift, so against the new top tree the FIFO read pointer and clear paths would need up to 300 ps of hold delay at SS.
     - minor
     - The ``dfe_clk`` tree has planned levels of its own below its mux, and the balancing pads its root until its registers, seen from the ``scan_clk`` pin with the feed to its mux, meet the top tree's mean in shift.
     - ``make tree-trial-top`` in shift: dfe registers 367.9 to 452.3 ps against top registers 387.0 to 472.3 ps. Shift hold at SS and FF in sign-off, and the clock report's dfe figures, are still to run on run 14.
   * - 38
     - Found against the interface after release 1.1. A front-end reset broke every open window. Whenever the FIFO's read side was cleared, the ingest unit marked every carrier as interrupted, whether or not one of its samples was lost, so each carrier's next sample failed the tag check. In traffic nearly every carrier has a window open, so each front-end reset lost every open burst.
     - serious
     - The mark is exact. The write side collects the carriers whose samples it discards while cleared in a 16-bit field that travels with the next FIFO entry. A front-end reset no longer resets the pointers (row 2): the read side discards the entries still held one by one, and the ingest unit marks their carriers and counts them in ``SAMPLES_DISCARDED``.
     - ``test=reset_dfe``, its second part (four carriers with windows open across a 32.55 ns front-end reset complete their bursts, two carriers that lost a sample break theirs), ``test=reset_sweep``
   * - 39
     - Found against the interface after release 1.1. A counter read presented with a ``CONTROL`` clear returned the old count in silicon. The lite registers take the value launched at the ``core_clk`` edge before their own, because the core edge at a lite edge is a hold check, while RTL simulation clocks them after the core registers of that edge, and the counters were cleared at the very edge at which the read took its data. Every counter and ``STATUS`` value was one core cycle later in RTL simulation than in silicon.
     - serious
     - The register file reads core copies of the counters and ``STATUS`` that load only at the core edge in the middle of a lite cycle, from their sources' next values, so no lite edge samples a register that changes at it. The clear request is raised in the lite cycle in which the write is served and clears the counters one core period before the lite edge at which ``axi_bvalid`` rises.
     - ``test=axi`` and ``test=overrun`` (a clear and a read of each counter presented together, ``axi_rvalid`` after ``axi_bvalid``, cleared count), ``test=test_mode`` (the same in test mode, where every core edge is a lite edge and RTL simulation takes the silicon order; it fails on the RTL before the fix)
