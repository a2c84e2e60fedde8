Urbanax-EQ specification
========================

Urbanax-EQ equalizes the uplink of 16 GSM carriers in a multi-RAT baseband SoC, one instance per sector. The digital front end channelizes the GSM carriers out of the wideband ADC stream and delivers each one at two samples per symbol from two antennas. We keep the samples in ring buffers, hand every complete burst to one of four identical equalizer partitions, and return 116 soft bits a burst. A partition estimates a 5-tap channel and the 4x4 noise covariance from the midamble, whitens the burst to reject interference (leakage from adjacent LTE resource blocks shows up as noise that is colored across antennas and sample phases), and runs two 16-state trellises outward from the midamble.

The block is built in ASAP7 at 900 MHz. Ports, registers and stream formats are in the interface note (doc/interface.rst). The arithmetic is defined bit for bit by the reference model in ``model/equalizer.py``, and the sections below describe it in words.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - sign-off configuration
     - instances
     - cell estimate
   * - top
     - ``urbanax_eq``
     - ``signoff/urbanax_eq.toml``
     - 1
     - 14,000
   * - partition
     - ``eq_partition``
     - ``signoff/eq_partition.toml``
     - ``u_partition0`` to ``u_partition3``
     - 26,000

Units
-----

.. list-table:: Top level
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``dfe_ingest``
     - ``dfe_clk``, ``core_clk``
     - input register, dual-clock FIFO with Gray pointers, burst framing, timeslot number, read-modify-write of ring rows, overrun detection
   * - ``ring_sram`` (x8)
     - ``core_clk``
     - ``fakeram7_256x256`` with registered read data. Ring ``k`` holds carriers ``2k`` (bits 127:0) and ``2k+1`` (bits 255:128), one symbol a row
   * - ``dispatcher``
     - ``core_clk``
     - pending bursts in completion order, choice of partition, busy flags and regional gate enables, streaming on the 128-bit read bus, event counters
   * - ``softbit_collector``
     - ``core_clk``
     - merges the four result streams, one whole burst at a time, in finishing order
   * - ``axi_regs``
     - ``lite_clk``
     - AXI4-Lite slave, ``CARRIER`` registers, counter and status reads
   * - ``clock_reset``
     - all
     - test clock muxes, ``lite_clk`` divider, regional gates, reset synchronizers

.. list-table:: Partition, all on ``eq_clk``
   :header-rows: 1

   * - unit
     - function
   * - ``burst_receiver``
     - derotates the 156 beats and writes them to the burst SRAM
   * - ``channel_estimator``
     - 5-tap channel of each subchannel by correlation with the training sequence
   * - ``covariance_estimator``
     - residuals, 4x4 covariance, normalization, LDL factor, inverse factor and metric weights
   * - ``whitener``
     - applies the inverse factor to every row of the burst SRAM in place, and to the taps
   * - ``branch_metric`` (x ``BM_UNITS``)
     - one complex branch metric term per cycle
   * - ``trellis`` (x2)
     - 16 add-compare-select cells with stored decision pointers, one running backward and one forward from the midamble
   * - ``traceback``
     - follows the decision pointers and forms the soft bits
   * - ``result_sender``
     - returns the header and 29 soft-bit words
   * - ``partition_control``
     - sequences the units and owns the burst SRAM port

.. list-table:: Memories
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - ring buffer
     - ``fakeram7_256x256``
     - 8
     - 256 symbols of two carriers
   * - burst buffer
     - ``fakeram_256x128``
     - 4
     - 156 rows of four complex 16-bit samples, raw and then whitened
   * - decision buffer
     - ``fakeram_256x64``
     - 4
     - one row a trellis step: 16 decision bits and 16 3-bit metric differences. Backward trellis in rows 0 to 60, forward in rows 128 to 188

The macros have no write mask, so the ingest unit reads a ring row, merges the 64-bit sample into its quarter and writes the row back. The Liberty views of the three macros are typical only, so every figure that rests on them is an estimate and they carry a 10% derate.

Burst processing
----------------

A normal burst has 3 tail bits, 58 data bits, 26 training bits, 58 data bits, 3 tail bits and 8.25 guard periods. In the window of 156 symbols we number the bits ``d[0]`` to ``d[155]`` and map them to symbols ``b = 1 - 2d``. The training sequence occupies ``d[61]`` to ``d[86]``, and the 116 soft bits are ``d[3..60]`` and ``d[87..144]``. The sequences written by software are normally the eight training sequences of 3GPP TS 45.002, *Multiplexing and multiple access on the radio path*, section 5.2.3, whose 16 middle bits have ideal correlation for shifts up to 5. The hardware takes any 26-bit value.

GMSK is close to a linear modulation with a rotation of ``j`` a symbol. Each sample of symbol ``k`` is multiplied by ``(-j)^k`` on entry (an exchange and negation of I and Q, wrapping in 16 bits). After that each of the four subchannels (2 antennas x 2 sample phases, ``s = 2*phase + antenna``) is a linear 5-tap channel in the real symbols ``b``, and the half-symbol offset of phase 1 is absorbed into its taps.

Channel estimate
~~~~~~~~~~~~~~~~

For each subchannel ``s`` and tap ``l`` = 0 to 4 the tap is ``h[s][l] = (sum over i = 0..15 of r[s][66+i+l] * b[66+i]) >> 4``, separately for I and Q, with an arithmetic (floor) shift and saturation to 16 bits. The sum of 16 16-bit values fits 20 bits, and only a sum of exactly 2^19 (every product at +32768) needs the saturation. Because of the correlation property the estimate is unbiased for channels up to 5 taps.

Noise covariance
~~~~~~~~~~~~~~~~

For the 16 symbols ``k`` = 66 to 81 the residual is ``e[s][k] = sat16((r[s][k] - sum over l of h[s][l] * b[k-l]) >> 2)``. The covariance ``C[a][b] = sum over k of e[a][k] * conj(e[b][k])`` is kept for ``a >= b``. Because of the shift by 2 and the 16 terms, ``C`` estimates the noise covariance in squared input units. Its diagonal reaches 2^35, so we normalize: with ``m`` the largest diagonal entry, ``n = max(0, bitlength(m) - 22)`` and ``R = C >> n`` (floor, each part). Every entry of ``R`` then fits 23 bits. The shift ``n`` (0 to 14) is reported in the result header as the noise exponent.

Before the factor we load the diagonal. With ``b`` the bit length of the largest diagonal entry of ``R``, every diagonal entry gets ``2^(b-13)`` added, and nothing when ``b`` is 12 or less. The loading is thus the power of two just below ``R_max / 4096``, between ``R_max / 8192`` and ``R_max / 4096``, and 512 whenever ``n`` is above 0. It is added through the covariance multiplier as ``loading * 1``, so it needs no adder of its own.

LDL factor, inverse and weights
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We factor ``R = L D L^H`` with a unit lower-triangular ``L`` and a real diagonal ``D``, which needs no square root. The factor works on ``u[i][j] = L[i][j] * d[j]``, the entries of the Schur complement below the diagonal, which stay in the units of ``R`` and are kept exactly in the accumulators. Each update term is formed from these unrounded entries and rounded once:

- ``d[j] = R[j][j] - sum over k<j of reduce(|u[j][k]|^2, d[k])``, floored at 1 and limited to 2^22 - 1. The limit acts only where the loading carries a diagonal entry past 22 bits, by at most 512 LSB.
- ``u[i][j] = R[i][j] - sum over k<j of reduce(u[i][k] * conj(u[j][k]), d[k])`` per part.
- ``reduce(p, d) = sign(p) * min(2^22 - 1, floor(|p| / d))``.

Only the inverse uses ``L``, which is ``L[i][j] = divide(u[i][j], d[j])`` per part in Q10, with ``divide(x, d) = sign(x) * min(32767, floor(|x| * 1024 / d))``. A sequential divider with a 22-bit quotient does the 12 divisions of ``L``, the 14 of the update terms and the four of the weights. The products of the update terms (at most 51 bits) are built on the covariance multiplier from a signed 10-bit and an unsigned 15-bit piece of each part of ``u``.

The inverse ``M = L^-1`` is again unit lower-triangular in Q10: ``M[i][j] = sat16(-(L[i][j] * 1024 + sum over j<k<i of L[i][k] * M[k][j]) >> 10)``.

Row ``i`` of ``M`` can amplify the wanted signal by up to ``G[i] = 1 + sum over j<i of (|Re M[i][j]| + |Im M[i][j]|) / 1024``, so each whitened row has a right shift of its own. The row shift ``s[i]`` is the least ``s`` with ``G[i] <= 2^s``, that is ``s[i] = max(0, bitlength(1023 + sum over j<i of |Re M[i][j]| + |Im M[i][j]|) - 10)``, and ``s[0] = 0``. With ``M`` at most 32 a part, ``G`` is at most 193 and ``s`` runs from 0 to 8. Applying ``M`` to a vector ``v`` gives ``z[0] = v[0]`` and ``z[i] = sat16((v[i] * 1024 + sum over j<i of M[i][j] * v[j]) >> (10 + s[i]))``. The whitener applies it to all 156 rows and to the five taps of every subchannel (the whitened taps ``g``), so a row and its taps share one shift. The covariance estimator forms the shifts once ``M`` is complete, from the 16-bit parts of ``M``.

Each part of ``z[i]`` is then at most the largest part of ``v`` in magnitude, so the saturation can act only on ``+32768``, when every part of ``v`` sits at -32768. The shift drops ``s[i]`` bits, but the white noise of the inputs passes row ``i`` with the power gain ``1 + sum of |M[i][j]|^2``, which is at least ``G[i]^2 / 7``. After the shift a row therefore keeps at least 1/28 of the input noise power, which is above the 1/6 LSB^2 of its own rounding for any input noise above 5 LSB^2.

After whitening the subchannels are uncorrelated with variances ``d[i] * 2^n / 4^s[i]``. Their weights ``1/d`` are kept as a pseudo-float: with ``e = bitlength(d[i])``, the mantissa is ``min(255, floor(2^(e+7) / d[i]))`` and the exponent is ``max(0, e + 7 + n - 3 - 2 * s[i])``. A branch metric term is then ``|delta|^2 / (d * 2^n / 4^s)`` in units of 1/8 of the noise variance.

The exponent stops at 0 only when ``e + 4 + n < 2 * s[i]``, that is, when the shifted row's noise variance is below 1/16 LSB^2 and smaller than its own rounding. The terms of that subchannel are then smaller than the exact weighting by ``2^(2s - e - 4 - n)``. The clamped weight stands for a noise of 1/32 to 1/16 LSB^2, still below the row's rounding noise, so the subchannel is weighted somewhat too strongly and is never dropped. With the loading in force and ``n`` above 0, ``d`` stays within a few LSB of 512 or above, so the clamp needs ``s = 8``. Without loading and with ``n`` at 0, a ``d`` of 1 reaches it from ``s = 3``, and the testbench's corner bursts reach it that way.

Interferer-to-noise range
~~~~~~~~~~~~~~~~~~~~~~~~~

A strong interferer of rank one across the subchannels is removed by column 0, and ``d[1]`` to ``d[3]`` must keep the noise that is left. With the largest diagonal entry normalized into [2^21, 2^22), the noise in ``R`` is about ``2^21 / INR`` LSB, and the loading adds 512 LSB. The loading sets the range:

- Up to about 36 dB INR the noise is above the loading, and ``d`` and the weights follow the noise. Above it ``d`` never falls below the loading, so the weights see the loading and not the noise, and the interferer is suppressed only to about the loading's level. For a wanted signal at the interferer's power (SIR 0 dB) that caps the signal-to-interference-plus-noise ratio after whitening near 36 dB, and near 30 dB at SIR -6 dB, far above the 10 dB or so that the trellis needs.
- The estimate comes from 16 residuals of a 4x4 matrix, so a weak direction of the true covariance is estimated from a handful of samples, and the noise left in ``d`` correlates with it by chance. Without loading ``L`` and ``M`` then grow as the square root of the INR and saturate at +-32. The loading keeps every Schur complement at least the loading above its noiseless part, and this bounds ``|L[i][j]|`` by ``sqrt(R_max / loading) / 2``.
- The level is the least that keeps ``L`` within the +-32 of its format. The bound is 32 at ``R_max / 4096``, and our power of two lies between that and half of it, so the bound is 32 to 45. A lower level lets ``M`` saturate as it did without loading. A higher one only lowers the INR at which the weights stop following the noise, by 3 dB for each doubling.
- Each update term is truncated once, so ``d[3]`` carries less than 3 LSB of rounding of its own. With ``d`` at least 512 that is below 1%, so the arithmetic of the factor is no longer the limit.
- The floor of ``M`` to 2^-10 leaves the interferer at ``|delta|^2 * INR`` of the noise in each term, with ``E|delta|^2 = 2^-20 * 2/3``. That is 2% at 45 dB and reaches the noise at about 62 dB, beyond the loading's range.

Branch metrics and trellises
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trellis state holds the last four bits, and a branch adds one new bit, so a step has 32 branches, indexed ``{state, new bit}``. For the forward trellis at symbol ``k`` (87 to 147) state bit ``i`` is ``d[k-1-i]``, the new bit has tap 0 and state bit ``i`` has tap ``i+1``. The backward trellis runs ``j`` from 60 down to 0 against the row ``j+4``. Its state bit ``i`` is ``d[j+1+i]``, the new bit has tap 4 and state bit ``i`` has tap ``3-i``. The expected value of a branch in subchannel ``s`` is the sum of its five taps, each negated where its bit is 1, and is exact in 19 bits. The term is ``min(4095, (|sat16(y - expected)|^2 * mantissa) >> exponent)``, and the branch metric is the sum of the four terms, saturated at 4095.

Each ``branch_metric`` unit computes one term a cycle and adds up the four terms of its branch. The 32 branches of a step are dealt round-robin to the ``BM_UNITS`` units, so a step takes ``4 * ceil(32 / BM_UNITS)`` cycles of terms.

State metrics are 16 bits and wrap. The spread of the 16 metrics stays below 2^15 (at most the start offset of 8,192 plus four saturated branch metrics), so two metrics are compared by the sign of their 16-bit difference. Each add-compare-select cell for target state ``t`` has the two predecessors ``p0 = t >> 1`` and ``p1 = p0 | 8``. It adds their branch metrics, takes the smaller sum, and on a tie takes ``p0``, the lower predecessor. The decision bit is the chosen predecessor's top bit, that is, the bit leaving the state. The 3-bit metric difference is ``min(7, |c0 - c1| >> 8)``. The start state holds the four training bits next to the data (``d[86..83]`` forward, ``d[61..64]`` backward) at metric 0, and the other states start at 8,192.

The array of cells with stored decision pointers, and a trace-back that follows them from the final cell with a fixed rule for equal scores, follow the paper on the Needleman-Wunsch algorithm on the BioWall (section 3, "Matrix filling" and "Trace-back", and section 5 on the cellular implementation) and the basic cell and trace-back of *Diseño de un Procesador para el Alineamiento Global de Secuencias de DNA* (sections 4.1 and 5). Our cells minimize a distance rather than maximize a score, and our fixed rule is the lower predecessor.

Traceback and soft bits
~~~~~~~~~~~~~~~~~~~~~~~

Traceback starts at the state with the smallest final metric, the lower state index on a tie, found by a scan from state 0. The top bit of that state is the oldest bit it holds (``d[3]`` backward, ``d[144]`` forward) and gets reliability 7. From step 60 down to step 4 the decision bit of the current state gives the next bit and its metric difference gives the reliability, and the state becomes ``(state >> 1) | (decision << 3)``. The backward trellis yields ``d[3]`` to ``d[60]`` in order and the forward one ``d[144]`` down to ``d[87]``. A soft bit is ``+(16r + 8)`` for a 0 and ``-(16r + 8)`` for a 1.

This is a simplified soft output. The reliability of a bit is the margin of the one comparison in which it left the survivor's state, not the smallest margin along the path.

Whitening gain
~~~~~~~~~~~~~~

``model/whitening_gain.py`` compares the full equalizer with one that keeps only the diagonal of the covariance (per-subchannel noise weighting without interference rejection), on 30 bursts per point with one colored interferer seen by both antennas. Each entry gives the bit error rate with combining and then with the diagonal only.

.. list-table:: Bit error rate, combining / diagonal only (``make model``, that is ``whitening_gain.py --bursts 30 --snr 4 12 20 30 40 45``)
   :header-rows: 1

   * - SIR
     - SNR 4 dB
     - 12 dB
     - 20 dB
     - 30 dB
     - 40 dB
     - 45 dB
   * - -6 dB
     - 0.0052 / 0.1420
     - 0 / 0.1299
     - 0 / 0.1259
     - 0 / 0.1253
     - 0 / 0.1261
     - 0 / 0.1273
   * - -3 dB
     - 0.0020 / 0.0486
     - 0 / 0.0388
     - 0 / 0.0385
     - 0 / 0.0376
     - 0 / 0.0379
     - 0 / 0.0379
   * - 0 dB
     - 0.0009 / 0.0055
     - 0 / 0.0026
     - 0 / 0.0026
     - 0 / 0.0029
     - 0 / 0.0029
     - 0 / 0.0029
   * - +3 dB
     - 0.0011 / 0.0052
     - 0 / 0.0011
     - 0 / 0.0011
     - 0 / 0.0011
     - 0 / 0.0011
     - 0 / 0.0011
   * - no interferer
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

Combining gains at every SIR and SNR, and from 12 dB on it makes no error in these bursts. This interferer is a colored process sampled at both phases, so its spatial covariance has rank 2 with a weak second eigenvalue. Without loading, the noise left in ``d[1]`` correlates by chance with that weak component, so ``M[2][1]`` grows as the square root of the INR, saturates at 32 and drives the whitened rows to their limit. With the loading and the row shifts both in the model, that loss is gone. Traced over the same bursts at 40 and 45 dB, no part of ``M`` passes 10.1 (10,292 in Q10), no row shift passes 5, and no whitened value reaches its 16-bit limit. A model trial with the row shifts and no loading still made errors at SIR -6 dB (0.0175 at 40 dB and 0.0960 at 45 dB) and -3 dB (0.0009 at 45 dB), more than at 30 dB, so the loading is needed as well.

The test library in ``tests/cases/bursts`` is made by ``model/make_cases.py`` at 2 to 10 dB SNR, and its 48 bursts decode with 5 bit errors in 5,568.

Cycle budget
------------

.. list-table:: One burst in a partition, ``BM_UNITS`` = 4
   :header-rows: 1

   * - phase
     - cycles
   * - receive 156 beats
     - 160
   * - channel estimate, covariance, factor, whitening
     - at most 2,400
   * - 122 trellis steps of ``4 * ceil(32 / BM_UNITS)`` terms plus pipeline and compare
     - about 4,900
   * - traceback and result
     - about 300

A burst therefore takes about 15,616/``BM_UNITS`` + 3,050 cycles, 6,950 at 4 units. All 16 bursts of a timeslot complete within a few symbols of each other, so each partition takes four in turn, about 27,800 cycles (30.9 us) against the 48 us (43,200 cycles) that the channel decoder reserves. The testbench's workload run measures this as ``timeslot_cycles`` (32,734 at 3 units). The factor's 14 update terms and the wider divider add about 550 cycles a burst, mostly the 26 cycles of each division, and the loading and the row shifts about 8 more.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - ``core_clk``
     - port, centre of the south edge
     - 1.1111 ns
     - trunk root
   * - ``lite_clk``
     - divide-by-2 of ``core_clk``, created on the test mux after the divider
     - 2.2222 ns
     - synchronous, single-cycle paths to and from ``core_clk``
   * - ``lite_clk_out``
     - ``lite_clk`` forwarded on an output port
     - 2.2222 ns
     - AXI port budgets count from this pin
   * - ``eq_clk0`` to ``eq_clk3``
     - regional gate outputs
     - 1.1111 ns
     - synchronous to ``core_clk``
   * - ``eq_clk``
     - partition clock port
     - 1.1111 ns
     -
   * - ``dfe_clk``
     - port, west edge
     - 16.276 ns
     - asynchronous to all others
   * - ``scan_clk``
     - port
     - 10 ns
     - ``shift`` mode only

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1, every clock mux selects ``scan_clk`` and every gate is forced open through its test enable.

A partition's gate enable is its busy flag, or core reset, or test mode. The busy flag is set when the dispatcher assigns a burst and cleared when the collector accepts the last result word of that burst, so the partition's own ``idle`` never closes its gate. The enable comes from a register in the hub (Clock plan), and the gate itself is clocked earlier than that register, so the enable is launched late and captured early. The idle outputs of the partitions, which cross the die, and the gate requests are registered in the dispatcher, so from the dispatch decision to the first partition edge is 3 core cycles, against the limit of 4.

Counted events are all detected on ``core_clk``, so the counters live in the dispatcher and ``axi_regs`` only reads them. The ``CONTROL`` clear strobe crosses from ``lite_clk`` into ``core_clk`` qualified by a core-domain phase register, so it acts once. It is raised in the lite cycle in which the write is served and clears the counters at the core edge in the middle of that cycle. ``axi_regs`` reads the counters and the status through core-domain copies that are loaded only at that middle edge, from the values that their sources take there. A lite register then never samples a core register at the edge where it changes. In silicon that edge is a hold check that the lite register wins, while RTL simulation clocks the lite registers after the core registers, so reading the counters directly would differ by one core cycle between the two. The phase register toggles in step with the divider on the top tree, from the same clear, and never samples the divider. The testbench asserts in every cycle that the two agree.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-stage synchronizer. Every other flip-flop has a synchronous reset, because ASAP7 scan flops have no reset pin. Each port's ready and valid outputs are gated by the asynchronously asserted synchronizer output, so no port accepts a transfer in the first cycle of its reset.

The front-end FIFO is cleared on both sides when either ``dfe_rst_n`` or ``core_rst_n`` is asserted. The write side stops writing while the ``dfe_clk`` synchronizer of either reset is asserted. The read side is cleared while the core reset is asserted, and also while the write side's clear, brought into ``core_clk`` by a synchronizer with an asynchronous set, is asserted. The read side therefore leaves reset only two core edges after the write side has been cleared at a ``dfe_clk`` edge and has left reset, so no stale entry is read. A stopped ``dfe_clk`` keeps the read side cleared.

Only the core reset sets the two pointers back to 0, on each side through its own synchronizer. After a core reset the read pointer stays at 0, and the read side neither reads nor discards, until it sees the write side's clear released. The write pointer has been set to 0 by then at a ``dfe_clk`` edge, so the Gray pointers never jump by more than one code and no entry from before the reset is read or counted, whether or not ``dfe_clk`` ran during the core reset. A front-end reset keeps the pointers. While its clear is asserted, the read side steps through the entries still in the FIFO and discards them, one a core cycle and at most eight, and the ingest unit marks each discarded sample's carrier as having lost a sample. Samples that the write side discards while it is cleared mark their carriers in a 16-bit field that travels with the next entry, as their count does. A marked carrier breaks its open window with its next sample, and no other carrier is affected.

The minimum low time of a reset lets the slowest clock that it clears see one edge while it is held:

- ``core_rst_n`` clears the write side of the FIFO on ``dfe_clk``, so it is held for 2 ``dfe_clk`` periods (32.55 ns). That is 30 ``core_clk`` cycles, far more than the two cycles that the partitions need to see their reset through the open gates.
- ``dfe_rst_n`` is held for 2 ``dfe_clk`` periods (32.55 ns).
- ``lite_rst_n`` is held for 2 ``lite_clk`` periods (4.4 ns).

What each reset alone does is listed in the interface note. The ``lite_clk`` divider and the phase register are cleared while both ``core_rst_n`` and ``lite_rst_n`` are asserted as their ``core_clk`` synchronizers see them, which includes one reset falling within two ``core_clk`` edges after the other rose. A core reset alone never stops ``lite_clk`` or an AXI transfer, and the divider is never unknown after both resets. Both are also cleared while ``test_mode`` is 1, because they are scan flops and a scan pattern can load them apart.

Floorplan
---------

We define utilization at both levels as standard cells plus SRAM macros over the core less the partition footprints, measured at the floorplan with the synthesized netlist. It is 54% in a partition and 52% at the top. The outline of each level is given as numbers in the flow (``DIE_AREA`` and ``CORE_AREA`` in each level's ``config.mk``), so a new netlist changes the utilization, not the outline. The outline is revised only when a netlist leaves the tolerance of one point, and it stays inside the die area locked for sign-off.

Sizes
~~~~~

The first estimate of about 0.13 um2 a cell gave 26,000 cells a partition and 14,000 at the top. The synthesized netlists are far larger, because the estimation units (about 31,000 cells) and not the branch-metric units set a partition's size. With three branch-metric units, the fewest that the throughput allows, and an area round that kept the function, a partition is 70,325 cells (9,309 um2 with scan flops) and the top 32,305 cells (4,499 um2). We plan with about 70,000 cells a partition and 32,000 at the top, about 314,000 in all against the estimate of 118,000. The cell ceilings stay at 52,000 and 28,000, and sign-off's size check allows 1.5 times them (78,000 and 42,000), which the measured counts meet.

The first floorplan stood the four partitions in a row on a trunk strip under a row of SRAMs. A row of four partitions of this size is about 510 um wide, so at 1.6:1 the outline grew to about 510 x 320 um and the top's utilization fell to 35.5%. Revision 2 below replaces it.

Partition
~~~~~~~~~

- Revision 2 was sized for the frozen netlist, 9,309 um2 of cells and 2,107 um2 of SRAMs (``fakeram_256x128``, 16.72 x 84 um, and ``fakeram_256x64``, 16.72 x 42 um), at 54% of a core of 227.016 x 93.150 um.
- The mended LDL factor adds about 290 um2, and the netlist is 9,742 um2 of cells after synthesis. In that core it would start at 56.0%. Revision 2.1 takes the largest core whose outline stays inside the locked die area of 21,200 to 22,300 um2 at 2.44:1 within 0.01.
- The core is 4,244 sites by 349 rows, 229.176 x 94.230 um (2.43:1, 21,595 um2), inside a margin of 1.08 um, so the outline is 231.336 x 96.390 um (22,298 um2). The netlist starts at 54.9%.
- The outline's width is 0.024 um more than a multiple of the 0.048 um M5 pitch, whose tracks start at 0.012 um. A copy mirrored in x then keeps every pin on the top's M5 tracks.
- The two SRAMs do not fit in one column of the 94 um core, so they stand side by side against the south edge at the east end, the burst SRAM flush with the east edge and the decision SRAM 5 um west of it. Both are in R0, so their pins, all on the macro's west edge, face the logic. The burst SRAM's lower pins face the decision SRAM's back across the gap and rise to M5, which passes over both macros.
- Every port is on the north edge, with ``eq_clk`` in its middle. The logic runs from the burst receiver at the pin edge to the trellis arrays and the traceback.

Top
~~~

- Cells 4,499 um2 and eight ``fakeram7_256x256`` (33.25 x 84 um, 22,344 um2 together) need 51,620 um2 beside the partitions at 52%. Four partitions of revision 2.1 add 89,194 um2, so the core is about 141,000 um2.
- The core is 8,800 sites by 1,097 rows, 475.200 x 296.190 um (140,749 um2), inside a margin of 1.08 um, so the outline is 477.360 x 298.350 um (142,420 um2), 1.60:1, inside the locked 136,400 to 143,400 um2. The top's netlist of 4,697 um2 starts at 52.4%.
- The four partitions form a 2 x 2 block against the south edge, 474.552 x 204.390 um. The lower row is R0 (``u_partition0``) and MY (``u_partition1``), the upper row MX (``u_partition2``) and R180 (``u_partition3``), so every partition's north edge with its pins faces the horizontal channel. The vertical channel is 11.88 um wide and centred on the ``core_clk`` pin, and the horizontal channel is 11.61 um high. Macro corners stay on a 0.432 um grid, which holds the sites and the M4 and M5 tracks, so both channels are a little under 12 um.
- A band of 91.6 um runs along the north edge above the block. The ring SRAMs stand at its top in four facing pairs (MY then R0, pins towards the pair's channel of 20 um), two pairs on each side of a hub of 90 um centred over the vertical channel. The hub holds the dispatcher, the FIFO's read side, the collector and the clock and reset logic. About 18 um is left at each end of the band, the FIFO's write side and the front-end port registers at the west end by the ``dfe_`` pins and the AXI registers and the collector's port registers at the east end by the ``soft_`` and ``axi_`` pins. A strip of about 7.3 um under the SRAMs joins the ends to the hub.
- The south edge under the lower partitions is out of the top's reach. Only ``core_clk``, ``scan_clk`` and ``test_mode`` stand in the mouth of the vertical channel, and the other reset, test and scan ports are on the band's west and east edges, each partition's scan ports on its own side.

The top routes M1 to M7 and a partition M1 to M6. A partition has its supply straps and pins on M5 and M6. The top grid adds M7, M8 and M9 and joins each partition from M7. It is fed on the M9 straps under 16 um pads at a 50 um pitch, which stand for the SoC's bumps. The feed points in the top's sign-off configuration are printed from the floorplan (``make power-sources``), and the floorplan check fails when they no longer match it.

Clock plan
----------

.. list-table:: Targets at every corner
   :header-rows: 1

   * - figure
     - limit
   * - ``core_clk`` insertion to top flops
     - 350 ps
   * - ``core_clk`` insertion to partition flops
     - 595 ps
   * - regional gates clocked after the pin
     - 150 ps
   * - skew within the top and within each partition
     - 80 ps
   * - skew across all registers of ``core_clk`` and its gates
     - 100 ps
   * - ``lite_clk`` insertion and skew
     - 420 ps and 80 ps

The 100 ps across the domain binds hardest, because it is one window for every register of ``core_clk``, ``eq_clk0`` to ``eq_clk3`` and the enable registers. Clock buffers, inverters and gates are LVT.

Revision 3 of the clock plan replaces every level that the tree builder built above the leaves with levels of our own, placed and sized by script (``flow/urbanax_eq/clock_trunk.tcl`` and ``clock_levels.tcl``). Every sink class gets the same number of levels from the hub, and the tree builder is not run.

- The ``core_clk`` test mux stands in the mouth of the vertical channel with a root inverter beside it. ``scan_clk`` enters beside ``core_clk`` and goes straight to the mux, so that shift adds only the pins' difference to every core sink. The lite and dfe test muxes take ``scan_clk`` through buffers of their own along the trunk.
- At the channel crossing one inverter for each side drives that side's two regional gates along the horizontal channel, and a third feeds the hub leg. At the hub foot three inverters feed the band's west side, its east side, and the hub with the channels, and a buffer clocks the lite divider. Every way from the pin to a gate, the divider or a register passes an even number of inverters. The test muxes are LVT, which takes about 14 ps off their delay at SS.
- Each region has a first-level inverter at the centre of its sinks and taps over clusters of at most 70 um. At a tap stand the ring read gates, each at the centre of its registers, a buffer for each ring SRAM, and local buffers for clusters of at most 150 ungated registers within 40 um. The dispatcher's table gate (1,040 registers) stands in place of a tap and drives a middle level.
- Leaf buffers of at most 24 registers within 35 um hang under every gate and local buffer, with a middle level where a driver would have more than 16 leaves. The regional gates and the top's gates are ``ICGx8DC``, which takes 29.7 ps at 23 fF at SS against the ``ICGx4``'s 49.3 ps.
- Every clock net above the leaves is held to M6 and M7 by the router (``MIN_CLK_ROUTING_LAYER``), and the trunk, first levels and taps have twice the spacing of a signal wire (0.064 um) at the minimum width: the kit's width table for M6 and M7 has no width between 0.032 and 0.160 um, so the plan's double width (0.064 um) is not a legal wire (run 15 failed 223 width checks with it). The router applies the layer range only to nets that drive no register, gate or SRAM, which is why the divider has its own buffer.
- The four enable registers of the regional gates stand in the hub on the hub's tree. Each drives its gate through an inverter beside the register and a wire that placement repair buffers, with no other logic. The collector's 34 port registers stand in a column at the band's east end beside the ``soft_`` pins. The slivers of about 1 um between the outer partitions and the core's edge are closed to routing beside each partition.
- The lite and dfe trees have an inverter at their mux, inverter taps and buffer leaves.
- Balancing runs only on global routes. Each branch of the top tree, from its gate's clock pin or from the highest pin that no gate shares, is padded with delay buffers to the latest branch's mean, and each ring SRAM's buffer is padded until the SRAM leads the top tree's mean by 60 ps. The partitions' flops are not waited for (``BALANCE_TO_PARTITIONS`` = 0), because the partition's own tree takes 260 ps and the top registers would then end about 480 ps after the pin. The ``dfe_clk`` tree is padded at its root to meet the top tree in shift as seen from the ``scan_clk`` pin.

A tree trial on the placed top (``make tree-trial-top``, flow/tree_trial/run_top.sh) builds all of this, routes globally, balances, and prints the budget table of both modes at SS with the level count of every sink class (runs/14_top_tree_trial.txt).

The partition's tree is the tree builder's, with leaves of 25 sinks within 40 um (``CTS_ARGS`` in its ``config.mk``), at 260.4 ps from the pin in run 10. Two trials of planned partition levels, with buffers (261.1 ps) and with inverters (276.0 ps), did not reach the 200 ps that revision 3 asks (runs/14_partition_tree_trial.txt), because each of the four levels costs 40 to 56 ps at SS with its wire.

Timing plan
-----------

- The add-compare-select recursion closes in one cycle: one 16-bit adder, one comparator and one mux in 1,111 ps at SS with OCV, scan flops and 35 ps of uncertainty.
- Multipliers are pipelined, and SRAM outputs are registered next to the macro.
- Paths from the top into a partition gain the partition's later clock and lose it on hold. Paths from a partition to the top lose it on setup, so results and ``idle`` leave the partition from registers next to its pins.
- Placed timing at the slow corner must be within about 5% of the period (55 ps) before the floorplan is frozen.

Power
-----

- Static IR drop is held to 2.0% at the top and 1.0% in a partition, so that the two add to at most 3% per rail. The SRAMs draw 3, 1.5 and 1 mW in that analysis. A partition has its supply straps and pins on M5 and M6. The top grid adds M7, M8 and M9, joins each partition from M7, and is fed on the M9 straps under 16 um pads at a 50 um pitch, which stand for the SoC's bumps.
- Full load is the average power over the part of the workload run in which all four partitions are processing bursts (the testbench prints that window as ``full_load_start_ns`` and ``full_load_end_ns``). Idle power is the average over the idle run's window (carriers arriving, no burst pending), and must be at most 15% of full load. It is met by closing the regional gates, by clock gates on the top's dispatcher and collector, and by ring SRAMs selected only when accessed.
- Flip-flops use RVT, clock buffers LVT, repair may use LVT, and SLVT stays at most 32% of cells.
