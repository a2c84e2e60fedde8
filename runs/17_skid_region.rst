Run 17: the soft-bit skid registers beside the output registers (trial to global route)
=======================================================================================

Run 17 takes the top of run 16 from its floorplan to global routing, in the project's own build folder at eight flow threads, with one change: ``SOFT_PORT_REGISTERS`` (``flow/urbanax_eq/config.mk``) also names the collector's skid registers (``skid_data``, ``skid_last``, ``skid_valid``), so that the floorplan's trunk hook puts them in the column at the band's east end with the output registers (68 registers in place of 33). The partition's stages were kept by their stamps. It was judged at global routing and not routed.

Why
---

In run 16 the collector's handshake logic (the ``NOR2``, ``OR3`` and ``AOI21x1`` that combine ``soft_ready`` with the output and skid state) was placed at x = 299 to 302 um, with the skid registers and the collector's other registers, about 170 um west of the ``soft_ready`` pin and of the output registers; the path from the pin crossed the band twice and missed setup by 14.2 ps on the fifth round's routes, which the sixth ECO round made up by delaying the output registers' clock (runs/16_release.rst). The enable of the skid registers is the same logic as that of the output registers (``output_free`` and ``accept`` in ``rtl/top/softbit_collector.sv``), so with both sets of registers in the east column the placer has no register pulling that logic west; only ``accept`` and the 32 bits of ``input_data`` come from the west, and they crossed the band before too.

Result
------

On the placed database the handshake cells stand at x = 466.5 to 472.6 um, beside the pin (x = 474.4 um) and the registers (x = 467.4 um). On the global routes, with propagated clocks at SS (``estimate_parasitics -global_routing``, before the routing stage's repair):

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (``5_1_grt.odb``)
     - run 17
   * - ``soft_ready`` to the output registers
     - -32.5 ps
     - +141.2 ps
   * - worst endpoint in the collector
     - -32.5 ps (``soft_data[17]``)
     - +27.8 ps (``partition_release[1]``)
   * - worst setup of the design
     - -266.3 ps (``u_dispatcher/burst_data``)
     - -79.5 ps (``u_dispatcher/burst_data``)
   * - total negative setup
     - -171,658 ps
     - -2,468 ps
   * - overflow, wire length
     - 0, 632,363 um
     - 0, 636,546 um

The dispatcher's endpoints are repaired by the routing stage in both runs; run 16's routing stage reached detailed routing at -2.1 ps. The change is committed for the next build of the top; it is not in release 1.1, whose top is run 16's. The sixth ECO round stays in the flow until a routed run shows whether it still changes anything.
