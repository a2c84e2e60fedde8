Run 3: top level with registered idle and gate requests
=======================================================

The dispatcher change that followed run 2 was placed on the same floorplan and the same partition views as run 2 (the partition was still the large one of run 1).

::

   worst slack max -15.6
   tns max -125.0
   u_dispatcher/select_half -> u_ring3 read half select (fanout 50, 4 buffers) -> u_dispatcher/burst_data[80]   slack -15.6
   u_clock_reset/u_core_reset_sync/stage2_reg -> u_softbit_collector -> soft_valid (output delay 400 ps)   slack -14.8

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - WNS
     - -263.6 ps
     - -15.6 ps
   * - TNS
     - -6,406.8 ps
     - -125.0 ps

The placed top is now within the 55 ps allowed before the floorplan is frozen. The two worst paths left are the half select of the ring read registers, which fans out to 128 multiplexers in each ring and is buffered as a chain, and the reset gating of ``soft_valid`` against its 400 ps output budget. Both are for timing repair after the clock tree. The partition views of this run are from the large partition, so the outline and utilization are those of run 2.
