Urbanax-EQ interface
====================

Urbanax-EQ takes the samples of 16 GSM carriers from the digital front end, equalizes every complete burst and returns 116 soft bits a burst on a valid/ready stream. Software sets each carrier's training sequence and enable over AXI4-Lite and reads status and event counters. This note gives everything that is visible at the ports and registers of the top level ``urbanax_eq`` and of the hardened partition ``eq_partition``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 900 MHz core clock, root of the clock trunk
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - core domain reset, active low
   * - ``dfe_clk``
     - in
     - 1
     -
     - west
     - 61.44 MHz front-end clock, asynchronous to ``core_clk``
   * - ``dfe_rst_n``
     - in
     - 1
     - async
     - west
     - front-end domain reset, active low
   * - ``dfe_valid``
     - in
     - 1
     - ``dfe_clk``
     - west
     - a sample is present
   * - ``dfe_data``
     - in
     - 64
     - ``dfe_clk``
     - west
     - one sample of both antennas (see below)
   * - ``dfe_carrier``
     - in
     - 4
     - ``dfe_clk``
     - west
     - carrier number 0 to 15
   * - ``dfe_phase``
     - in
     - 9
     - ``dfe_clk``
     - west
     - bits 8:1 symbol in timeslot (0 to 156), bit 0 sample phase
   * - ``soft_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - soft-bit word valid
   * - ``soft_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - soft-bit word accepted
   * - ``soft_data``
     - out
     - 32
     - ``core_clk``
     - east
     - header or four soft bits
   * - ``soft_last``
     - out
     - 1
     - ``core_clk``
     - east
     - last word of a burst
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - east
     - register interface reset, active low
   * - ``lite_clk_out``
     - out
     - 1
     -
     - east
     - forwarded ``lite_clk`` (450 MHz); AXI timing counts from this pin
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``lite_clk``
     - east
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``lite_clk``
     - east
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``lite_clk``
     - east
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``lite_clk``
     - east
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``lite_clk``
     - east
     - read data channel
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 100 MHz shift clock, used only when ``test_mode`` is 1
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - selects ``scan_clk`` on every tree and forces every clock gate open
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     - ``scan_clk``
     - west, east
     - scan chains (see below): the top's chains and those of partitions 0 and 2 on the west edge, those of partitions 1 and 3 on the east edge

In functional operation ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1, ``scan_clk`` clocks every register: the core tree, the partitions, the register file and the front-end side alike, and ``lite_clk_out`` then follows ``scan_clk`` undivided. Every clock gate is open, and every reset synchronizer is bypassed, so each reset port acts directly on its domain. The block then works as in functional operation, only at the rate of ``scan_clk``. Because the front end and the core share that clock, samples must then be at least 4 cycles apart, the time that the ingest unit takes for the read-modify-write of a ring row. The scan chains are stitched after placement, and each chain stays on one clock tree. The stages of the synchronizers keep plain flops and are on no chain. Every scan flop inverts, so a bit shifted in comes out inverted when the chain has an odd length. In the RTL of both levels, ``scan_out`` is driven low and ``scan_in`` is not read. While the chains shift, every reset port must be held at 1, and the shift mode is timed that way. The lite divider and the core-side phase register that qualifies the ``CONTROL`` clear are scan flops, cleared together while ``test_mode`` is 1. A pattern can load them apart, so leaving test mode needs at least one ``scan_clk`` edge with ``scan_en`` at 0 after the last shift, or both ``core_rst_n`` and ``lite_rst_n`` asserted afterwards.

.. list-table:: Scan chains
   :header-rows: 1

   * - bits
     - chains
   * - 3:0
     - top level, ``core_clk`` registers
   * - 4
     - top level, ``dfe_clk`` registers
   * - 5
     - top level, ``lite_clk`` registers
   * - 21:6
     - four a partition, partition ``p`` on bits ``6+4p`` to ``9+4p``

Front-end samples
-----------------

A sample is accepted at every rising edge of ``dfe_clk`` at which ``dfe_valid`` is 1. The front end has no back-pressure. Each carrier is sent at two samples per symbol, phase 0 then phase 1 of each symbol, and samples of different carriers may be interleaved in any order.

.. list-table:: ``dfe_data``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - antenna 0, in-phase, two's complement
   * - 31:16
     - antenna 0, quadrature
   * - 47:32
     - antenna 1, in-phase
   * - 63:48
     - antenna 1, quadrature

The tag of a sample is its symbol ``n = dfe_phase[8:1]`` and its phase ``f = dfe_phase[0]``. A GSM timeslot lasts 156.25 symbol periods, so one timeslot in four carries 157 symbols and the others 156. The front end sends the long timeslot first in a group of four (157, 156, 156, 156), but the ingest unit does not rely on that order. It accepts symbol 0 after either symbol 155 or symbol 156, in any timeslot.

Burst framing
~~~~~~~~~~~~~

For every carrier the ingest unit keeps the tag of the last sample that it accepted. The successor of tag (n, 0) is (n, 1). The successor of (n, 1) is (n+1, 0) for n below 155, either (156, 0) or (0, 0) for n = 155, and (0, 0) for n = 156. A symbol above 156 is never a successor.

- The burst window of a carrier opens at a sample tagged (0, 0), whatever came before.
- While a window is open, every sample of that carrier must carry the successor tag. A sample that does not breaks the window. The window is then dropped, the event counter ``WINDOWS_DROPPED`` advances by one, and the carrier waits for the next (0, 0). A (0, 0) that breaks a window drops it and opens a new one at once.
- A window completes when the sample tagged (155, 1) is written. The window then closes, so a completion fires once for each window.
- A core reset closes every window without counting it. A front-end reset does not close windows itself. It discards the samples in flight, and a carrier whose window lost a sample breaks it with its next sample, which is then counted like any other break.
- Framing does not depend on the enable. Windows of disabled carriers are tracked and their breaks are counted, and only the completion of such a window is ignored.

Samples of symbol 156 are written to the ring like any other, and are not part of a burst.

On completion the carrier's enable, its training sequence and the timeslot number are captured into a pending entry. A carrier whose enable is 0 at that moment produces no entry, and nothing is counted. Completions are taken in the order in which their last samples arrive, one at a time, so two carriers never complete in the same cycle.

A sample takes effect in ``core_clk`` one ``dfe_clk`` period and 5 to 7 ``core_clk`` cycles after the ``dfe_clk`` edge that takes it. A completion captures the ``CARRIER`` registers at that ``core_clk`` edge, and its events reach the counters two ``core_clk`` cycles later. The registers that a read returns take them at the same edge or one cycle later, at the ``core_clk`` edge in the middle of a ``lite_clk`` cycle.

Timeslot number
~~~~~~~~~~~~~~~

The block keeps one 16-bit timeslot number, which wraps from 65,535 to 0. Any accepted sample with a symbol between 64 and 127 arms the advance. The first accepted sample with a symbol between 0 and 31 while the advance is armed adds one to the number and disarms it. The two ranges are 32 symbols apart at the low end (symbols 32 to 63) but only 28 at the high end (symbols 128 to 155 of a 156-symbol timeslot), so symbol 0 follows symbol 127 by 29 symbols. Carriers of one sector stay within a few symbols of each other, so the number advances once in every timeslot as long as no two carriers are 29 or more symbols apart, including timeslots whose windows are dropped, and even when symbol 0 of every carrier is missing. Each carrier latches the number when its window opens, and that value is reported with the burst.

After a core reset the number is 0 and the advance is armed, so the first accepted sample with a symbol below 32 sets it to 1. A window needs its (0, 0) after the reset, so the first complete window reports timeslot 1 when the reset ended while symbols 32 to 156 were arriving, and timeslot 2 when it ended during symbols 0 to 31.

Ring buffer and overrun
~~~~~~~~~~~~~~~~~~~~~~~

Each carrier has a ring of 256 rows, one row a symbol. A pending burst occupies the 156 rows of its window, and they stay reserved until its last beat has been sent to a partition. The next windows of the same carrier advance through the ring, and about 100 symbols into the next timeslot they reach the first row of the pending burst. If that burst has not started streaming by then, it is dropped from the queue and ``OVERRUNS`` advances by one. A burst that has started streaming is never overwritten, because streaming reads rows in order from the first and far faster than they are written.

Soft-bit stream
---------------

A word is transferred at every rising edge of ``core_clk`` at which ``soft_valid`` and ``soft_ready`` are both 1. Once ``soft_valid`` is 1, it stays 1 and ``soft_data`` and ``soft_last`` stay unchanged until the word is transferred. ``soft_ready`` may be held low for any time, and the partitions then wait with their results.

Each burst is sent whole as 30 words: a header and 29 words of soft bits, with ``soft_last`` on the 29th. The words of two bursts never interleave. Bursts leave in the order in which their partitions finished them. Where two partitions finish in the same cycle, the lower-numbered partition goes first.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - carrier
   * - 7:4
     - 0
   * - 23:8
     - timeslot number latched when the window opened
   * - 28:24
     - noise exponent: the shift applied to the noise covariance (see the plan)
   * - 31:29
     - 0

Soft bit ``i`` (0 to 115) is in word ``1 + i/4``, bits ``8*(i%4)+7`` to ``8*(i%4)``. Soft bits 0 to 57 are the data symbols 3 to 60 of the burst, and soft bits 58 to 115 are symbols 87 to 144. A soft bit is an 8-bit two's complement value. A positive value stands for bit 0. The magnitude is ``16*r + 8`` for a reliability ``r`` from 0 to 7, so it is one of 8, 24, ..., 120.

Registers
---------

The register file sits on ``lite_clk``. Addresses are byte addresses. Only 32-bit accesses are defined, and a write with any ``axi_wstrb`` bit at 0 is taken as a full word write. An access to an address that is not in the table, or whose bits 1:0 are not 0, is answered with SLVERR (``resp`` = 2). Reads return 0 there, and writes there change nothing. All other accesses return OKAY, writes to read-only registers included, which change nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``CONTROL``
     - W
     - 0
     - bit 0: writing 1 clears the four event counters. Reads return 0.
   * - 0x004
     - ``STATUS``
     - R
     - 0x0F0
     - bits 3:0 partition busy (from the assignment of a burst until one ``core_clk`` cycle after its last result word is taken from the partition), bits 7:4 partition idle, bits 12:8 pending bursts in the queue (0 to 16)
   * - 0x010
     - ``BURSTS_QUEUED``
     - R
     - 0
     - bits 15:0, completed windows of enabled carriers put into the queue
   * - 0x014
     - ``WINDOWS_DROPPED``
     - R
     - 0
     - bits 15:0, windows broken by a missing, repeated or out-of-order tag
   * - 0x018
     - ``OVERRUNS``
     - R
     - 0
     - bits 15:0, pending bursts dropped because the ring overtook them
   * - 0x01C
     - ``SAMPLES_DISCARDED``
     - R
     - 0
     - bits 15:0, samples lost while either side of the front-end FIFO was in reset, or because the FIFO was full. Losses at the front-end side are carried to the core side with the next sample that enters the FIFO, so they are counted when sampling resumes. Samples that a front-end reset removes from the FIFO are counted during the reset. Samples lost while ``core_rst_n`` and ``dfe_rst_n`` are both asserted, at power-up too, and losses not yet carried when that begins, are not counted. Samples in flight when a reset falls are lost and may or may not be counted
   * - 0x100 + 4c
     - ``CARRIER[c]``
     - RW
     - 0
     - for carrier ``c`` = 0 to 15: bits 25:0 training sequence, bit 31 enable, other bits read 0

Training sequence bit ``i`` is the ``i``-th transmitted training bit, so bit 0 is symbol 61 of the burst and bit 25 is symbol 86. A training bit of 0 is the symbol +1.

The counters are 16 bits wide and wrap. They are cleared by a core reset and by ``CONTROL`` bit 0. The counters count on ``core_clk``, and a register read returns the value at the ``lite_clk`` edge at which ``axi_rvalid`` rises.

Ordering on one address
~~~~~~~~~~~~~~~~~~~~~~~

- Read and write channels are served one at a time. A write is served before a read that is presented in the same cycle. Each channel has one transfer outstanding: a new address is accepted only after the previous response has been taken.
- A write to ``CARRIER[c]`` takes effect at the ``lite_clk`` edge at which ``axi_bvalid`` rises. A burst that completes after that edge uses the new value. A burst that completed before it, whether queued or in a partition, keeps the sequence and enable captured at its completion, and is neither changed nor removed by the write.
- A write of 1 to ``CONTROL`` bit 0 clears each counter exactly once, at one ``core_clk`` edge during the write. That edge is one ``core_clk`` period before the ``lite_clk`` edge at which ``axi_bvalid`` rises, and in test mode it is that edge itself. An event in that same ``core_clk`` cycle is lost, and events after it are counted. A read whose ``axi_rvalid`` rises after ``axi_bvalid`` returns the cleared counts.

Clocks and resets
-----------------

``lite_clk`` is ``core_clk`` divided by 2 at the top and is forwarded on ``lite_clk_out``. The partitions run on four regional gates of ``core_clk``, each open only while its partition holds a burst, during a core reset and in test mode.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``core_rst_n``
     - every ``core_clk`` register of the top and the partitions, the queue, the counters, the read side of the front-end FIFO and, through its own synchronizer, the write side
     - 2 ``dfe_clk`` periods (32.55 ns)
   * - ``dfe_rst_n``
     - the write side of the front-end FIFO, and through a synchronizer the read side
     - 2 ``dfe_clk`` periods (32.55 ns)
   * - ``lite_rst_n``
     - the register file and the AXI channels
     - 2 ``lite_clk`` periods (4.4 ns)

Each reset is asserted asynchronously and released through a two-stage synchronizer in each domain that it clears. The minimum low time lets the slowest clock that the reset clears see at least one edge while the reset is held. Every domain stays in reset for two of its own clock edges after the port rises. At the front-end port, a sample at the second ``dfe_clk`` edge after the later of ``dfe_rst_n`` and ``core_rst_n`` rises may be taken or discarded. From the third edge samples are taken.

- ``core_rst_n`` alone. The queue, the partitions, the collector and the counters are cleared, and every regional gate is held open while the reset is asserted. Open windows close without being counted, and samples are discarded and counted until both sides of the FIFO are out of reset. ``lite_clk`` keeps running, so an AXI transfer in flight completes. The ``CARRIER`` registers keep their values.
- ``dfe_rst_n`` alone. The front-end FIFO is cleared on both sides. The core side stays cleared until the front-end side has been cleared and has left reset, so no stale sample can be read. Bursts already pending are not affected.
- ``lite_rst_n`` alone. The register file returns to its reset values (all ``CARRIER`` registers 0, so every carrier is disabled). Any AXI transfer in flight is abandoned, and a ``CONTROL`` clear whose write is abandoned acts once or not at all. The core domain is not affected, and bursts already pending keep their captured sequences.
- The divider of ``lite_clk`` and the core-side phase register are cleared while both ``core_rst_n`` and ``lite_rst_n`` are asserted as their ``core_clk`` synchronizers see them, so also when one falls within two ``core_clk`` edges after the other rose, and while ``test_mode`` is 1. The clear holds ``lite_clk_out`` low, so a clear of one or two ``core_clk`` edges can hold its level for one or two more ``core_clk`` cycles and move its phase by one core cycle.

No port accepts or offers a transfer while the logic behind it is in reset: ``soft_valid`` is 0 from the moment ``core_rst_n`` falls, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are 0 from the moment ``lite_rst_n`` falls, and samples are not taken while ``dfe_rst_n`` or ``core_rst_n`` is low. The first transfer after a reset ends can be offered in the first cycle after the domain's synchronizer releases, and is served normally.

Partition ports
---------------

``eq_partition`` is one hardened macro, used four times. All ports are on its north edge, with ``eq_clk`` in its middle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``eq_clk``
     - in
     - 1
     - regional gated core clock
   * - ``eq_rst_n``
     - in
     - 1
     - synchronous reset, active low (the top's synchronized core reset), registered at the pins, so the outputs take their reset values after the second ``eq_clk`` edge at which ``eq_rst_n`` is 0, and the partition leaves reset one edge after it rises
   * - ``burst_start``
     - in
     - 1
     - first beat of a burst, with the fields below
   * - ``burst_carrier``
     - in
     - 4
     - carrier, echoed in the result header
   * - ``burst_timeslot``
     - in
     - 16
     - timeslot number, echoed in the result header
   * - ``burst_sequence``
     - in
     - 26
     - training sequence captured with the burst
   * - ``burst_valid``
     - in
     - 1
     - a beat is present
   * - ``burst_data``
     - in
     - 128
     - one symbol of the burst (see below)
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - result handshake, as on the soft-bit stream
   * - ``result_data``
     - out
     - 32
     - header or four soft bits, formatted as on ``soft_data``
   * - ``result_last``
     - out
     - 1
     - last word of the result
   * - ``idle``
     - out
     - 1
     - 1 while the partition holds no burst and no result
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's scan chains

A burst is 156 beats in order, one at each cycle in which ``burst_valid`` is 1, with ``burst_start`` at 1 with the first beat only. Beats may have gaps between them, because the ingest unit has priority at the ring SRAMs. Beat ``k`` carries symbol ``k`` of the window. The partition takes every beat and has no back-pressure on this port. The top sends a burst only to a partition whose ``idle`` was 1 when it was chosen and whose result has been fully taken. The partition drives the header (carrier, timeslot number and noise exponent) and 29 soft-bit words and then returns to idle. ``idle`` falls in the cycle after ``burst_start`` and rises in the cycle after the transfer of the last result word.

.. list-table:: ``burst_data`` and a ring half-row
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - phase 0 sample, laid out as ``dfe_data``
   * - 127:64
     - phase 1 sample, laid out as ``dfe_data``

The four subchannels of a symbol are numbered ``s = 2f + a`` for phase ``f`` and antenna ``a``, so subchannel ``s`` holds its in-phase part in bits ``32s+15`` to ``32s`` and its quadrature part in bits ``32s+31`` to ``32s+16``.
