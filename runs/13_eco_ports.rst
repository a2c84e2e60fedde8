Run 13: fourth ECO round, the soft-bit output chains
====================================================

Run 13 keeps run 10's partition, whose recorded sign-off is SIGNOFF PASS, and continues from run 12's routed top (``5_2_route_eco3.odb``, the third round's result). Run 12 left two checks open at one place: output setup at SS at ``soft_data[12]`` (-50.5 ps) and ``soft_data[17]`` (-8.4 ps), and a slew of 0.361 ns at one pin of the ``soft_data[12]`` chain. Run 13 adds one scripted step, ``flow/urbanax_eq/eco_ports.tcl`` (target ``5_8_eco.done`` of ``flow/flow.mk``, part of ``make eco-top``), routes only the nets that it changed, and finishes the top again.

Cause
-----

The soft-bit port registers sit at the east end of the horizontal channel (x = 318 to 337 um, y = 104 um) and the ``soft_data`` ports on the east edge beside the SRAM band (x = 474.4 um, y = 204.5 to 213.4 um). The router takes each output up through the sliver of about 1 um between ``u_partition3`` and the core edge (x = 472.4 to 473.4 um), on M2 and M3; 24 nets run there. Three rounds of repair had each added buffers where the previous one had left a slow wire, and on the two worst outputs the chains had nine and eight buffers, placed back and forth:

::

   soft_data[12]: _494_ (318.7, 105.0) -> place8326 (337.0) -> place8325 (337.9) -> wire10174 (376.3)
                  -> wire10173 (465.2) -> wire11270 (450.0) -> wire12724 (436.9, 106.1)
                  -> eco_repeater_013042 (422.2, 206.0) -> wire12723 (407.1) -> place8280 (380.8, 208.7)
                  -> port (474.4, 211.3)

The net from ``wire12724`` ran 86 um on M2 east to the sliver, 100 um on M3 through it and back west to the repeater that the third round had meant for the sliver's middle, which lies over the partition. That wire took 197 ps at SS, with 0.361 ns of slew at its end.

Fix
---

``eco_ports.tcl`` loads the routed database with parasitics extracted in a session of its own (``eco_extract.tcl``), at the slow corner alone. For each output of ``ECO4_PORT_PATTERN`` (``soft_*``) with less than ``ECO4_PORT_MARGIN_PS`` (30 ps) of setup, it follows the chain back from the port through every buffer that drives only the next stage, takes those buffers out, and builds a new chain along the route that the router takes: a repeater beside the first cell that is not a buffer, repeaters at most 75 um apart along the channel, one at the channel's east end (468.0, 102.5 um) and one in the strip under the SRAM band (468.0, 207.5 um), both 4.4 um inside the partition's east edge (``ECO4_ROUTE_UM``). Each repeater is a BUFx12f_R, placed on the nearest free sites. No point over a macro gets a repeater, so the sliver's 105 um is one stage.

::

   ECO: soft_data[17] has -8.4 ps of setup
   ECO: soft_data[12] has -50.5 ps of setup
   ECO: soft_data[17]: 8 buffers from u_softbit_collector/_499_
   ECO: soft_data[12]: 9 buffers from u_softbit_collector/_494_
   ECO: 17 buffers removed and 9 repeaters placed on 2 outputs
   ECO: soft_data[17]: 172.6 ps of setup with every net estimated from placement (was -8.4 ps routed)
   ECO: soft_data[12]: 197.2 ps of setup with every net estimated from placement (was -50.5 ps routed)
   ECO: 9 cells and 11 nets changed in ports

The session that made the round's database printed these slacks scaled by 10^12 (the script multiplied a figure that OpenSTA already gives in picoseconds). The selection compares against 30 ps, so it chose the same two outputs; the script was corrected and run again on the same input, and it changed the same 11 nets (``5_8_eco_ports_check``), whose figures are shown above.

``eco_reroute.tcl`` then routed the 11 nets: 7 of them were made again inside the incremental global-route window, the detailed route took 29 minutes at eight threads (15.9 GB peak) and ended with no violation and no antenna violation. The two sliver nets still run through the sliver on M3 (105 um each), now with a repeater at each end of it.

Sign-off before and after
-------------------------

``signoff run --only slack,clocks,electrical --out build/signoff/pre13`` on the finished top read every timing and electrical item as passed; its only failures were the two pending rows under which nothing failed any more, which were then removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - register setup at SS
     - +10.3 ps
     - +10.2 ps (``soft_ready`` to ``soft_data[6]``)
   * - output setup at SS
     - -50.5 ps at ``soft_data[12]``, -8.4 ps at ``soft_data[17]``
     - +35.5 ps (``soft_data[20]``, a chain that was not changed)
   * - hold, worst of both modes and three corners
     - +20.0 ps
     - +20.0 ps
   * - slew at SS
     - 0.361 ns at ``eco_repeater_013042/A``
     - 0.3146 ns at ``u_ring7/u_read_gate/gate_cell/CLK`` (limit 0.32)

Top sign-off
------------

The recorded whole run (``signoff run signoff/urbanax_eq.toml -j 8 --record``, 2,923 s) on run 13's finished top, with run 10's partition files (GDS hash ``3982f7507ca27f49`` unchanged), is **SIGNOFF PASS** with 29 checks passed and none open (excerpt of its lines):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS urbanax_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report: setup +10.2 / +148.8 / +219.8 ps at SS / TT / FF in function (``soft_ready`` to ``soft_data[6]`` at SS), output setup +35.5 ps at SS (``soft_data[20]``), hold +20.0 ps the worst of both modes and three corners (FF, ``burst_data[64]`` to ``burst_data[50]``), clock slew 57.7 ps at TT (limit 60), port skew of ``core_clk`` 50.1 ps at SS (limit 55.6), signal slew 0.3146 ns at SS (limit 0.32, a ring read gate's clock pin), IR drop 1.38% on VDD and 1.30% on VSS (limit 2%), DRC clean on 288 of 1,440 windows, 0 router violations, 573,952 um of wire.

Own checks on the same databases
--------------------------------

- Flat timing (``make flat-timing``, both netlists with sign-off's parasitics): passes; func setup +9.9 / +217.6 ps at SS / FF, shift +7,080.9 / +7,439.0 ps, hold +24.6 ps at SS and +5.3 ps at FF in both modes (at FF inside the partitions, equal to the partition alone).
- Scan shift (``scripts/scan_shift.sh urbanax_eq``): passes on all 22 chains, 1,959 shift cycles.
- Idle power (``scripts/idle_power.sh 6_final``): 5.138 mW against 67.233 mW of standard-cell power, 7.64% (limit 15%), every net of both levels traced.
- SLVT share (``make slvt-share``): 0% of 332,488 cells.
- Scan shift of the partition alone (``scripts/scan_shift.sh eq_partition``), the four-state simulation (``scripts/xcheck.sh``) and utilization (``make utilization``, 52.1% and 54.6% at the floorplan) were run again and pass; their inputs are those of run 10.
- Clock report (``make clock-report``, runs/13_clock_report.txt): fails 30 figures as in run 12, within 0.8 ps of run 12's; the ECO round did not touch the trees. Top insertion 607.4 ps at SS against the specification's 350 ps.

What was not done
-----------------

- The soft-bit port registers stay at the channel's east end. The floorplan plan puts the collector's port registers at the band's east end, beside the ports; the placer put them at the channel's east end, and no placement guide held them. A fence or placement guide for them belongs in the next full run, and the sliver beside each partition should then carry a routing blockage, so that nets cross over the partitions on M7.
- The step runs as its own target after the third round, on that round's database. ``make eco-top`` from a clean build runs all four rounds in order.
