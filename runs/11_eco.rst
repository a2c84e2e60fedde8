Run 11: ECO on the routed top
=============================

Run 11 keeps run 10's partition, whose recorded sign-off is SIGNOFF PASS, and run 10's top up to its detailed routes. The top's open items of run 10 are repaired by a scripted ECO on the routed database (``make eco-top``), in two OpenROAD sessions after the routing stage, and the top is finished and signed off again. The ECO ran twice: the first pass showed four faults in the ECO itself, which the second pass, the one recorded, fixes.

Causes and fixes
----------------

- **Hold at FF in function.** The routing stage's hold repair on the extracted routes (``route_eco.tcl``) ran with no margin, because ORFS clears ``HOLD_SLACK_MARGIN`` in that stage. It ended at +0.008 ps in the flow, and sign-off read -20.4 ps at FF. The ECO gives its margins explicitly: 20 ps of hold and 5 ps of setup in function.
- **Hold in shift.** OpenSTA reads one mode of our SDC in a session (a second mode stops on the port budgets' reference pins), so shift gets a session of its own (``eco_shift.tcl``) with a 30 ps margin. It repairs the ports' paths and the paths between the ``dfe_clk`` tree and the rest, which in shift reaches its registers about 130 ps after the top tree. Paths within one tree are false for hold there and left to the function session, because the shift session does not see their setup in function. The first pass repaired the ports only, and sign-off then found the FIFO's read pointer into its write-side synchronizer 33.4 ps short at FF.
- **Port budgets in the ECO sessions.** The SDC's port delays refer to the register nearest the mean clock arrival, chosen as the SDC is read. Read ahead of the extraction, that choice was made without wires, and function setup read -261.05 ps where it reads -1.23 ps with the constraints read after the extraction.
- **Cells that the flow does not use.** ORFS sets its list of cells not to use in each stage's script, and a session of our own starts without it. The first pass used HB1xp67 and other weak cells, and one HB1xp67 on a 37 fF wire put 0.9 ns of slew on ``soft_data[17]`` (output setup -387.2 ps). The ECO sets the list and frees HB4xp67 alone for hold.
- **Port skew at the soft-bit registers.** Their leaves hang on a level-2 branch of the register tree whose wire to them is about 180 um long (102 ps at SS). The ECO puts a BUFx24 halfway along the branch's route, which drives the three leaves whose registers are mostly port registers (``eco_clock.tcl``). The new net has no extracted wire until it is routed, so it is given a load from its half perimeter. In the first pass, without that load, the soft-bit registers looked earlier than they were, and hold at FF missed by 11.7 ps there.
- **Clock slew.** Leaves whose registers see more than 55 ps of clock slew at SS are split by a copy of their buffer on the same input net, which takes the registers on the far side: the leaf of ``u_dfe_ingest/completion_timeslot`` (98.7 ps) and a ``dfe_clk`` leaf of the FIFO storage (67.9 ps).
- **Signal slew.** ``repair_design`` runs on the extracted routes with a 10% slew margin.
- **Routing the ECO.** In a fresh session the detailed router took every net of the routed database as new and routed it over its old wires: 498,178 violations at 30% of the first iteration. Every signal net is therefore routed again from its guides, which the incremental global routing keeps for the nets that did not change.
- **Scan chain 1.** The shift simulation lost one cycle on chain 1 because every cell model had zero delay: the lite divider, four cells from the trunk, updated before its neighbour behind the table clock gate saw the same edge. Static timing gives that link +3.9 ps of hold at FF. The models now have a clock-to-output delay of 10 ps.
- **The partition's GDS.** ORFS merges the GDS again on every call of ``finish`` (its KLayout check is a phony prerequisite), and the new file has a new hash under the recorded sign-off that the top's ``levels`` check reads. ``flow.mk`` calls the merge only where the final DEF is newer than the GDS. The recorded partition GDS was restored from the hand-off copy.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - shift session
     - 174 endpoints under 30 ps (flow view -103.9 ps), all repaired to +30.1 ps; 5,115 registers on the top tree and 857 on the ``dfe_clk`` tree
   * - clock fixes
     - a BUFx24 on ``clknet_2_2_0_clk_top_head_net_regs`` driving leaves 46, 47 and 48; leaves 39 (98.7 ps) and ``dfe_clock`` 15 (67.9 ps) split
   * - function repairs
     - ``repair_design`` 74 buffers on 95 nets; setup from -1.2 ps to +9.0 ps (57 endpoints); hold 1,545 endpoints, 1,392 buffers, +11.4 ps (the partition inputs ``burst_sequence`` stop short of the 20 ps margin)
   * - routing
     - 7,680 nets changed; the design routed again from its guides in 53.2 min at eight threads, 0 violations, 16.3 GB

Sign-off before and after
-------------------------

The figures of run 11 come from ``signoff run --only slack,clocks,electrical`` on the finished top, ahead of the recorded whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - func setup at SS
     - +2.0 ps
     - -97.2 ps (4 endpoints, into ``axi_rdata``)
   * - output setup at SS
     - met
     - -89.9 ps at ``soft_data[17]``
   * - func hold at SS / TT / FF
     - +3.0 / -3.6 / -20.4 ps (45 endpoints)
     - -5.1 / -2.6 / -14.1 ps (8 endpoints)
   * - shift hold at SS / FF
     - -89.6 / -76.4 ps (63 / 133 endpoints)
     - -5.1 / -14.9 ps (1 / 11 endpoints)
   * - output hold in shift at TT
     - -13.0 ps
     - met
   * - slew at SS
     - 0.473 ns, 111 pins
     - 0.565 ns, 16 pins
   * - clock slew at TT
     - 95.8 ps, 19 pins
     - 57.7 ps, passes (limit 60)
   * - port skew of ``core_clk`` at FF
     - 59.3 ps, 26 of 77
     - 54.3 ps, passes (limit 55.6)

What this run shows:

- The clocks check passes: the leaf splits and the repeater fixed clock slew and port skew without moving the rest of the tree.
- The shift misses at the ports are gone. What is left in shift is a handful of paths from the register bank into ``u_dfe_ingest``, 14.9 ps short at FF, where the shift session read at least +30 ps.
- Setup regressed at the register bank. The function session's hold repair put two HB4xp67 cells, 323 and 169 ps at SS, on a path from ``u_dispatcher/overruns[0]`` into ``u_axi_regs/axi_rdata[0]``, a ``core_clk`` to ``lite_clk`` path. Sign-off, one corner at a time, needed no hold fix there. The session loads both corners, and with ``lite_clk`` divided from ``core_clk`` the fast corner most likely took the slow corner's latency up to the divider.
- The ECO's own figures moved by up to 26 ps once every net was routed again from its guides. Keeping the routes of unchanged nets, and judging ``lite_clk`` paths one corner at a time, are the next steps. A third ECO round did not fit in this run's time.

Own checks on run 11
--------------------

- ``make clock-report`` fails 30 figures (runs/11_clock_report.txt), as in run 10: the top tree 607.9 ps at SS (613.4 in run 10), the gates 275.4 to 279.0 ps once padded and ``lite_clk`` 590.0 ps. The partitions pass at 548.0 to 551.6 ps with 42.9 ps of skew. The ECO touched only two leaves and one branch.
- ``make flat-timing``: the same worst paths as sign-off on the Liberty views, setup -97.2 ps at SS, hold -5.1 ps at SS and -14.1 ps at FF in function and -14.9 ps at FF in shift. Hold inside each partition equals the partition alone.
- ``scripts/scan_shift.sh``: all 22 chains of the finished top pass.
- ``scripts/idle_power.sh``: 5.139 mW idle against 67.233 mW under full load, 7.64%, every net of both levels traced.
- ``make slvt-share``: 0% of 332,193 cells. ``make handoff`` wrote all views from the final databases.

Top sign-off
------------

The recorded whole run (``signoff run signoff/urbanax_eq.toml --record``) is SIGNOFF OPEN with 27 checks passed, among them DRC, LVS, IR drop (1.38% on VDD, 1.30% on VSS), rtl, gatesim, mutants (27 of 30), crossings, macros, clocks and levels on the partition's recorded pass, with slack and electrical open under their pending rows:

::

   setup/func/SS: -0.097219 ns, u_dispatcher/overruns[0] to u_axi_regs/axi_rdata[0]; 4 of 14759 endpoints
   output_setup/func/SS: -0.089917 ns, u_softbit_collector/soft_data[17] to soft_data[17]; 1 of 90
   hold/func/FF: -0.014126 ns, u_dispatcher/burst_valid[1] to u_dispatcher/burst_start[1]/SI; 8 of 14745
   hold/func/SS: -0.005087 ns, u_dispatcher/samples_discarded[13] to u_dispatcher/pending_base[44]/SI; 1 of 14745
   hold/shift/FF: -0.01487 ns, u_axi_regs/carrier_sequence[342] to u_dfe_ingest/captured_sequence[4]; 11 of 14746
   slew/func/SS: 16 pins over; worst place8280/A 0.565 ns (at most 0.32), place8283/A 0.501 ns

The first ECO pass, not recorded, was judged with ``signoff run --only slack,clocks,electrical``: clock slew and port skew passed already, and it left setup -204.9 ps at SS in ``u_dfe_ingest``, output setup -387.2 ps, slew 0.979 ns at 98 pins and shift hold -33.4 ps at FF, the causes of which are listed above.
