Verification
============

Top-level testbench
-------------------

The testbench ``urbanax_eq_tb`` (``tb/urbanax_eq_tb.sv`` and its package) instantiates ``urbanax_eq`` once as ``dut`` with its default parameters. It works only at the ports: it drives the front end, the soft-bit ready and the AXI4-Lite registers, and it never reads a signal inside the DUT. We wrote it from *Urbanax-EQ interface* alone, and every check below rests on a rule of that document.

Every soft-bit word that leaves the DUT is checked. A header is matched to a burst that the bench expects by its carrier (bits 3:0) and timeslot number (bits 23:8), and bits 31:24 and 7:4 and the 29 soft-bit words are compared with the reference model's results. A burst that the bench did not expect, a word out of place, a ``soft_last`` on the wrong word or a soft bit that is not a legal value (magnitude 16r + 8) fails the run. A run passes only if every expected burst has arrived, and it then prints ``BENCH PASS`` as its last line. Every failed check prints a line starting with ``BENCH FAIL``.

Test data
~~~~~~~~~

The reference model writes three files into ``tests/cases/bursts/``, which the bench reads with ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - contents
   * - ``samples.hex``
     - 48 x 312
     - line 312i + 2n + f holds symbol n, phase f of burst i, laid out as ``dfe_data``
   * - ``training.hex``
     - 48
     - training sequence of burst i, as the ``CARRIER`` register holds it
   * - ``expected.hex``
     - 48 x 30
     - header of burst i (carrier i % 16, timeslot 0), then its 29 soft-bit words

Burst (t % 3) * 16 + c is sent on carrier c in the t-th timeslot of a run, unless a run says otherwise. Bursts 32 to 47 use other training sequences than bursts 0 to 31, so the third timeslot of a run changes the ``CARRIER`` registers. A missing or short file fails the run.

Corner bursts
~~~~~~~~~~~~~

The library is drawn at 2 to 10 dB SNR, so every burst in it has an LDL diagonal ``d`` of 17 to 22 bits, weight exponents of 18 to 29, row shifts of 1 to 3 and no ``d`` at the floor of 1. Much of the normalization, the weights and the trellis is therefore never reached by it. ``tests/make_corners.py`` builds 18 corner bursts with the reference model and writes them in the same three files to ``tests/cases/corners/``. The bench loads them after the library as bursts 48 to 65, and the ``backpressure`` run sends them. Except for the full-scale bursts, taps and noise are integers in the derotated domain, so a burst without noise leaves every residual at exactly 0. Each burst is drawn again until the model shows the property in the table, and the script fails when none of 400 draws has it.

.. list-table::
   :header-rows: 1

   * - burst
     - stimulus
     - property checked in the model
   * - 48
     - noise alone at full scale, samples clipped at 32767
     - noise exponent 8, and the backward soft bits change when state 15 starts at the metric of the start state
   * - 49
     - weak burst, signal 0 dB above the noise in every subchannel
     - the soft bits of both halves change when every state starts at 0
   * - 50
     - no noise
     - covariance 0, every ``d`` at the floor of 1
   * - 51
     - one weak noise source seen equally on all four subchannels, below the level at which the diagonal is loaded
     - ``d[1]`` to ``d[3]`` at the floor of 1
   * - 52 to 58
     - noise of a different level in each subchannel, signal 6 dB above it
     - together, a ``d`` of every bit length from 1 to 22
   * - 59
     - only the training sequence, on subchannel 0, through one tap with an echo at delay 5
     - exact taps, every data symbol 0, so every compare of both trellises is a tie
   * - 60
     - signal near full scale, little noise
     - some ``y - expected`` saturate at 16 bits
   * - 61
     - every sample -32768 and every training bit 1
     - every tap sum is 2^19, so every tap saturates at 32767, and the noise exponent is 13
   * - 62
     - no noise, one hidden interferer (below) with gains 4 on subchannel 0 and up to 4, 8 and 16 a part on subchannels 1 to 3
     - no loading, ``d[1]`` to ``d[3]`` at 1, one row exponent below ``2 s`` before the reduction and one at exactly ``2 s + 1``. The soft bits change when the clamp gives 1 instead of 0, and when an exponent of ``2 s + 1`` is clamped to 0. No bit error.
   * - 63
     - no noise, three hidden interferers, gains up to 40 a part
     - row shift 8 in row 3, no bit error
   * - 64, 65
     - as burst 63
     - row shifts of 6 or more. Together they contain, for each of the six entries of ``M``, a burst whose soft bits change when that entry is left out of its row's bound. No bit error.

A hidden interferer is a sequence on symbols 66 to 85 only, chosen orthogonal to the training symbols at each of the estimator's five lags, times a gain per subchannel that is a multiple of 4. The taps stay exact, no data row sees it, and the residuals are exactly the gains times the sequence, so the interferers set the rank and shape of the covariance directly. Without noise, a rank below 4 puts the last ``d`` values at the floor of 1, and with the largest diagonal entry at 12 bits or less nothing is loaded. With ``d`` at 1 and ``n`` at 0 the exponent before the reduction is 5, so any row shift of 3 or more reaches the clamp. Burst 62 has row shifts 2, 3 and 2 and exponents 1, 0 and 1.

The whitener's rounding dominates in these bursts, so a row whose exponent is clamped weights that rounding strongly, and the branch metrics often saturate. A draw is therefore also rejected when its decisions differ from the bits sent.

The echo of burst 59 lies one symbol beyond the five taps, and the training sequence's correlation property makes it invisible to the channel estimate. It therefore shows up only in the covariance, which gives subchannel 0 a small ``d`` (59) while the other subchannels are silent.

Interferer bursts
~~~~~~~~~~~~~~~~~

``tests/make_interferer.py`` (fixed seed, run by ``make cases``) writes eight bursts under one strong interferer to ``tests/cases/interferer/``. They check the interference-rejection combining of *Urbanax-EQ specification* (Whitening gain) against the bits that were sent, not against the reference model.

- Training sequences 0 to 7, random data bits, tail bits 0.
- Each subchannel has its own 5-tap channel in the derotated domain. Tap l is complex Gaussian with a deviation of 3,000 exp(-l/2) LSB.
- One interferer of random +1/-1 symbols through a single tap, with its own complex Gaussian gain on each subchannel at the power of tap 0 (SIR 0 dB).
- White noise at 45 dB SNR, about 15 LSB in each part. No sample reaches half scale.

``samples.hex`` and ``training.hex`` have the library's layout. ``sent.hex`` holds the 116 data bits of each burst as 29 words, each bit in the sign bit (bit 7) of its soft-bit byte, so that a word can be compared with the hard decisions of a soft-bit word. The bench loads the eight bursts in place of library bursts 0 to 7 for the interferer part of the ``backpressure`` run only. A missing or short file fails that run.

Reference behaviour in the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench keeps its own copy of the ingest rules and applies them to every sample that the port takes. It follows the tag of each carrier, opens, breaks and completes windows, and advances the timeslot number as *Urbanax-EQ interface* describes them (Burst framing, Timeslot number). On a completion of an enabled carrier it records the burst that it expects, with the timeslot number latched when the window opened. The same bookkeeping gives the values that ``BURSTS_QUEUED`` and ``WINDOWS_DROPPED`` must read. ``SAMPLES_DISCARDED`` must not exceed the number of samples that met a reset.

A front-end reset leaves every window open. A sample offered while the reset is low is never taken, so the carrier's next tag breaks its window in the usual way. A sample taken at the last ``dfe_clk`` edge before the reset falls may still be in the FIFO, and the bench takes it as lost, so that carrier breaks its window with its next sample whatever tag it carries.

The bench also keeps the value of every ``CARRIER`` register as it wrote it. We keep register writes at least 200 ns away from a completion on the same carrier, so that the enable and training sequence captured with a burst are never in doubt, and the bench fails itself if a run breaks that rule.

Stimulus timing
~~~~~~~~~~~~~~~

The bench generates ``core_clk`` (period from ``+period_ns``, 1.1111 ns) and ``dfe_clk`` (16.276 ns). ``scan_clk`` does not toggle, and ``test_mode`` and ``scan_en`` stay 0, except in the ``test_mode`` run. That run sets ``test_mode`` at time 0 and toggles ``scan_clk`` at 10 ns, while ``core_clk`` and ``dfe_clk`` keep running on the ports at their own rates, which the block must ignore in test mode. The bench keeps its own copies of those two clocks for its timing, and stops them in that run. The shared drivers and monitors wait on ``scan_clk`` as well as on the bench's ``core_clk`` or ``dfe_clk``, so they serve both kinds of run unchanged, and every ``scan_clk`` edge then counts as a lite edge.

Inputs change on falling edges and outputs are sampled on rising edges. ``lite_clk_out`` comes from a divider register, so in simulation its edge arrives after the registers that it clocks have already changed. We therefore take the lite edges on the ``core_clk`` edges at which the divider rises, and drive the AXI inputs on the falling ``core_clk`` edge after a lite edge.

Resets fall asynchronously and are held for exactly their minimum low time: two ``dfe_clk`` periods for ``core_rst_n`` and ``dfe_rst_n`` and two ``lite_clk`` periods for ``lite_rst_n``. The one exception is the second part of ``reset_core``, which holds ``dfe_rst_n`` low while it stops ``dfe_clk``. The port and the bench's copy stop together after a falling edge and start again with a rising edge. A sample is taken as lost when it meets the reset or one of the two ``dfe_clk`` edges after the port rises. The first sample after a reset is offered at the third edge and must be taken. A sample that is still between the port and the ingest unit when a reset falls may be lost, so no run depends on one. Outputs are judged only once a reset has acted, so gate-level runs from a random state are judged correctly.

Runs
----

Each run is selected by ``+test=NAME``. All runs together simulate about 1.72 ms. In our last full run on the RTL, ``tb/run_bench.sh`` timed them at 42 s together, after a build of about 75 s.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks beyond the soft-bit words
   * - ``workload``
     - all 16 carriers enabled, a 157-symbol and then a 156-symbol timeslot with a sample at every ``dfe_clk`` edge, carriers interleaved symbol by symbol, ``STATUS`` read continuously
     - the throughput figure, the full-load window, counters, ``STATUS`` idle at the end
   * - ``idle``
     - one 157-symbol timeslot on all 16 carriers at the full rate, every enable 0
     - no word leaves the DUT, ``BURSTS_QUEUED`` and the other counters stay 0, ``STATUS`` idle
   * - ``reset_core``
     - results held on the port by ``soft_ready``, core reset at symbol 100 of the next timeslot, a read of ``CARRIER[2]`` accepted before it and taken during it, a whole read during it, carrier 4 offering (0, 0) in its first cycle. Then four bursts complete and a second core reset falls at symbol 25 of the next timeslot (about 3.3 us later), while the four partitions still work on them, followed by one clean timeslot. In a second part, run twice after all three resets, 7 samples (12 the second time) move the FIFO pointers on and the front end goes quiet. Three edges later ``dfe_rst_n`` falls, three edges after that ``dfe_clk`` stops low, and a core reset of 32.55 ns comes and goes while it is stopped. ``dfe_clk`` then runs for two periods before ``dfe_rst_n`` rises, and one whole window of carrier 3 follows.
     - ``soft_valid`` falls with the reset, the held bursts never appear, both reads return the register values, ``lite_clk_out`` keeps running, the next timeslot reports timeslot 1. Before the second reset ``STATUS`` shows four busy partitions and no queue, and none of their results has left. Those bursts never appear, and the four bursts of the clean timeslot are correct. In the second part ``SAMPLES_DISCARDED`` reads 0 both 200 ``core_clk`` cycles after the core reset and after the window, ``BURSTS_QUEUED`` is 1, ``WINDOWS_DROPPED`` is 0 and the burst matches the model.
   * - ``reset_dfe``
     - front-end reset at symbol 5 with the previous timeslot's bursts pending, timeslot restarted at symbol 0 on the third edge after it, carrier 4 offering (0, 0) in its first cycle, carrier 5 going on with its next tags after the reset. Then, after all three resets, open windows across a front-end reset: carriers 0 to 3 stop at symbols 19, 55, 87 and 119 and disabled carrier 6 at symbol 40, then three quiet ``dfe_clk`` cycles and a front-end reset of 32.55 ns. Carriers 4 and 5 each offer one sample while it is low. Every carrier goes on with its next tag from the third edge after the reset rises.
     - pending bursts arrive unchanged, each open window is counted once, including the one of carrier 5. In the second part the four open windows survive the reset and their bursts arrive and match the model, ``BURSTS_QUEUED`` is 4, ``WINDOWS_DROPPED`` is 2 (carriers 4 and 5 only), the disabled window is neither queued nor counted
   * - ``reset_lite``
     - lite reset early in a timeslot with the previous bursts pending, a read response waiting, and a write and a read offered in its first cycle
     - nothing is accepted in that cycle, ``axi_rvalid`` falls with the reset, the write offered in the first cycle after it is served, registers read their reset values, a carrier left disabled gives no burst
   * - ``reset_all +seed=3``
     - random front-end, AXI and ``soft_ready`` activity from the start, then all three resets at once at their minimum lengths and two clean timeslots
     - register reset values, then every burst and counter
   * - ``reset_sweep``
     - 15 core resets and 15 front-end resets, each falling in a different ``core_clk`` cycle of the ``dfe_clk`` period after a sample is written, each followed by a complete window. Before a core reset the sample in flight is a (0, 0) of a second carrier, whose later tags would complete a counted window if that sample came back.
     - no stale sample reaches a burst or reopens a window, counters after every core reset
   * - ``axi``
     - reset values, all bits of every ``CARRIER`` register, a partial strobe, eight unmapped and four unaligned addresses, writes to read-only registers, a write and a read of one register presented together, training-sequence writes while bursts are queued and in partitions, ``CONTROL`` clears, an enable cleared before completion. At the end, three times, a burst, seven broken windows and three samples sent into a front-end reset, then a write of 1 to ``CONTROL`` presented in the same cycle as a read of ``BURSTS_QUEUED``, ``WINDOWS_DROPPED`` or ``SAMPLES_DISCARDED``.
     - SLVERR and read data 0 on unmapped and unaligned addresses, the read returns the written value and is answered after the write, bursts keep the sequence captured at completion, counters clear once and count later events. A read presented with a write has its ``axi_rvalid`` rise after ``axi_bvalid``, and a counter read presented with a clear returns 0.
   * - ``backpressure``
     - the 18 corner bursts on nine carriers over two timeslots, with ``soft_ready`` random, held low for 1,000 to 4,000 cycles at random times and for 12 us while the partitions finish each timeslot. Then, after all three resets, the eight interferer bursts on carriers 0 to 7 in one 156-symbol timeslot with ``soft_ready`` at 1.
     - words stay unchanged until taken, bursts leave in completion order. For the interferer bursts every hard decision equals the bit sent, all 232 soft-bit words arrive, counters
   * - ``overrun``
     - six carriers over two timeslots with ``soft_ready`` held low until the end
     - ``OVERRUNS`` is 2, ``STATUS`` shows four busy partitions and six queued bursts, delivered plus overruns equals queued. A read of ``OVERRUNS`` presented together with a clear returns 0, as in the ``axi`` run.
   * - ``framing``
     - four carriers over eight timeslots (157, 156, 156, 156, 157, 156, 156, 156): a missing sample, a repeated tag, symbol 200, symbol 0 missing on every carrier, every window restarted at symbol 2, a core reset at symbol 130 and another at symbol 20
     - ``WINDOWS_DROPPED``, timeslot numbers that advance once per timeslot, the first complete windows report timeslot 1 after the first reset and 2 after the second
   * - ``test_mode``
     - ``test_mode`` 1 and ``scan_en`` 0 throughout, ``core_clk`` and ``dfe_clk`` running beside ``scan_clk``, resets driven straight onto the registers for 4 ``scan_clk`` cycles, writes of four ``CARRIER`` registers, then burst 0 on carrier 0 after the tail (symbols 120 to 156) of a timeslot, one sample every 15 ``scan_clk`` cycles (``+sample_cycles=N`` changes this). Then eight FIFO fills (below).
     - ``lite_clk_out`` equals ``scan_clk`` in level and period, register reset values and read-back, the burst reports carrier 0 and timeslot 1 and matches the model, counters, ``STATUS`` idle at the end, and the losses of the FIFO fills

FIFO fills
~~~~~~~~~~

The ``test_mode`` run ends with eight fills of the front-end FIFO, because only there do both sides of the FIFO share a clock. Each fill is 24 samples on consecutive ``scan_clk`` cycles, closer than the 4 cycles that *Urbanax-EQ interface* asks for, so some of them are lost. Every sample is a (0, 0) of carrier 2, which is disabled and has an open window. A sample that is taken therefore breaks one window, and a sample that is lost is counted as a discard. One more sample after each fill carries its losses across. The bench checks the following for every fill:

- ``WINDOWS_DROPPED`` and ``SAMPLES_DISCARDED`` together advance by the number of samples sent.
- At least one sample was lost.
- Every fill loses as many samples as the first.

Before fill r, single samples 8 cycles apart move the FIFO pointers on, so that fill r starts r entries (modulo 8) past fill 0. A drained FIFO differs from another only in its pointers, so a loss count that changes from fill to fill shows a pointer or full flag that depends on the pointer value. The bench leaves its ingest model out of these samples and adds the measured counts to it afterwards.

Cases added with the fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The second part of ``reset_dfe`` and the interferer part of ``backpressure`` failed on the RTL before the fixes of the front-end reset and of the factor (``BURSTS_QUEUED`` 0 instead of 4, ``WINDOWS_DROPPED`` 7 instead of 2, no burst; 133 of 928 decided bits wrong, the same with ``BM_UNITS`` at 3, 4, 5 and 6), and pass on the current RTL. The bench has at most 12 runs, so both are parts of existing runs.

The second part of ``reset_core`` failed on the RTL before the fix of the FIFO's read side after a core reset. With ``dfe_clk`` stopped the core reset set back only the read pointer, and the read side then discarded the entries between the two pointers as if a front-end reset had removed them. ``SAMPLES_DISCARDED`` read 7 and 12 while the clock was stopped and 16 after it restarted, although no sample met a reset, while the burst and the other counters were right. It passes on the current RTL, also with random power-up contents.

Verilator starts every register and memory at 0 unless a run is given ``+verilator+rand+reset+2`` (the bench is built with Verilator's default ``--x-initial unique``), so the FIFO storage is 0 at power-up in the usual runs. The second part of ``reset_core`` comes after the first, which has written every FIFO entry with an earlier sample, so the entries that a wrong read would take are not 0. ``BENCH_ARGS=+verilator+rand+reset+2`` starts every run from random register and memory contents instead.

A ``CONTROL`` clear presented with a counter read passes in zero-delay simulation in function whatever the order of the clear and the read, because the lite registers are evaluated after the core registers of the same edge. The ``test_mode`` run presents one in test mode, where every core edge is a lite edge and simulation takes the order of silicon. It failed on the RTL before the counters' lite copies (read of ``BURSTS_QUEUED`` returned 1, expected 0) and passes on the current RTL.

The row shifts of the whitener were at first covered only through their weights. A change that halves a shift's weight compensation fails ``workload``, but in the library a consistent change to a row's shift and its weight leaves the soft bits unchanged, and we had noted that a bound leaving one entry of ``M`` out of its row passed every run. Corner bursts 62 to 65 reach the exponent's clamp, where that change is no longer consistent. A row shift that is one too small doubles the whitened row, while a clamped exponent rises by less than 2 or not at all, so the terms grow and the soft bits change. We applied each fault below by hand to a copy of ``covariance_estimator.sv`` in the build folder and ran ``backpressure`` on it with ``RTL_FILES``.

.. list-table::
   :header-rows: 1

   * - fault
     - first failing bursts
   * - clamp of the exponent gives 1 instead of 0 (sign-off's partition mutant 95)
     - 62, 64
   * - an exponent of exactly ``2 s + 1`` clamped to 0 (``exponent > reduction + 1``)
     - 62
   * - entry (2, 1) of ``M`` left out of row 2's bound
     - 52 to 54, 64
   * - row 2's bound restarted at its second entry, leaving (2, 0) out (``diagonal`` set on SCALE step 41)
     - 55, 62, 64
   * - row 3's bound restarted at (3, 1) (step 43)
     - 49, 55, 62, 64, 65
   * - row 3's bound restarted at (3, 2) (step 44)
     - 49, 54, 55, 62, 64, 65

Leaving out entries (1, 0), (2, 0), (3, 0), (3, 1) or (3, 2) alone also fails, first on burst 48 for (1, 0), 55 for (2, 0) and 49 for the entries of row 3. These bursts were in the set before, so the earlier finding did not hold for those forms of the fault in this RTL. Those five runs printed only their first 40 failures, so the table gives no full list for them. ``+printed_failures=N`` raises that limit.

What the bursts still leave open:

- Only bursts 62 to 65 reach a clamped exponent, all with ``n`` at 0 and without loading. With the loading in force the clamp needs a row shift of 8 and a ``d`` near 512, and no burst has that.
- Row shift 8 comes from a single burst (63). A row shift that saturates the whitened row (a ``G`` above ``2^s`` with samples near full scale) is not reached.
- At an exponent of exactly ``2 s`` the clamp and the subtraction both give 0, so ``>=`` in place of ``>`` in that comparison cannot be seen at the ports. No burst has that exponent.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``timeslot_cycles``
     - ``workload``
     - ``core_clk`` cycles from the last sample of a timeslot to the last word of its sixteenth burst, the larger of the two timeslots (limit 43,200)
   * - ``full_load_start_ns``, ``full_load_end_ns``
     - ``workload``
     - first and last ``STATUS`` read that showed all four partitions busy, in the first timeslot's processing
   * - ``idle_start_ns``, ``idle_end_ns``
     - ``idle``
     - a 25 us window with all carriers arriving and no burst pending
   * - ``interferer_bit_errors``
     - ``backpressure``
     - decided bits that differ from the bits sent, of 928 (limit 0)

Running the bench
-----------------

``tb/run_bench.sh`` builds the bench with Verilator into ``build/bench/`` and runs every entry of ``bench.plusargs`` in ``design.json``, or the runs named on its command line. It takes the RTL list from ``design.json`` when it has one, else every file under ``rtl/``, together with the models in ``tb/models/`` and the ASAP7 cell models. It prints one line per run and ends with ``N passed, M failed``.

- ``RTL_FILES`` replaces the RTL list, for example with a netlist.
- ``BENCH_ARGS`` adds plusargs to every run, for example ``+seed=5``, or ``+printed_failures=N`` to print more than the first 40 ``BENCH FAIL`` lines.
- ``BENCH_BUILD`` moves the build folder.

Four-state simulation
---------------------

``scripts/xcheck.sh`` simulates the RTL of the top level in Icarus Verilog 13 (``iverilog -g2012``) with its own small testbench, ``xcheck_tb`` in ``tb/xcheck_tb.sv``, and the models in ``tb/models/``. Icarus initialises nothing, so every register and every SRAM word starts at X. With the clocks running, all three resets fall together from that state and rise after their minimum low times (32.55 ns for ``core_rst_n`` and ``dfe_rst_n``, 4.4 ns for ``lite_rst_n``). Four ``dfe_clk`` periods later every synchronizer has released, and from then on the outputs below are judged at every change and at every clock edge. ``soft_ready`` is held low until then, so that no output register is cleared by a ready that happens to be high.

.. list-table::
   :header-rows: 1

   * - output
     - judged
   * - ``lite_clk_out``, ``soft_valid``, ``soft_last``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``, ``axi_arready``, ``axi_rvalid``, ``axi_rresp``, ``scan_out``
     - must never be X or Z
   * - ``axi_rdata``
     - must be known in every response, because the registers carry the status

During the judged time the testbench writes and reads ``CARRIER`` registers, writes an unmapped address, reads ``CONTROL``, ``STATUS`` and the four counters twice, sends 128 samples spread over all carriers and drives ``soft_ready`` at random. It then runs 3 us more (``+stretch_ns=N`` changes this). A run takes about 7 s.

The script prints one ``XCHECK FAIL`` line for each output at its first unknown value and ends with ``XCHECK PASS`` or ``XCHECK FAIL``. It exits with 1 on a failure, and also when Icarus cannot build the simulation, when the simulation crashes or passes ``XCHECK_TIMEOUT`` (600 s), and when no verdict is printed. ``RTL_FILES`` replaces the RTL list, for example with a changed copy of one file, and ``XCHECK_BUILD`` moves the build folder from ``build/xcheck/``.

- Icarus leaves out the concurrent assertion of the top level (``-gsupported-assertions``), and ``if`` on an unknown condition takes the ``else`` branch, as in any RTL simulation.
- Its first run found ``soft_last``, ``axi_bresp`` and ``axi_rresp`` unknown from reset until the first transfer on their channel, because their registers were loaded only by a transfer and had no reset. Their valid was 0 all that time. The three registers are now reset, and the check passes.

Mutants
-------

Sign-off draws its mutants over the RTL of each level, 30 over all modules and 20 more in control logic, and reruns the bench on each: the partition with ``signoff/eq_partition.toml`` and the runs in ``designs/eq_partition.json``, the top with ``signoff/urbanax_eq.toml`` and the runs in ``design.json``. In the partition's draw every copy of the partition is mutated. In the top's draw a mutant sits in one instance, so the burst that shows it must reach that partition. Burst 48 is the first burst of the ``backpressure`` run and always goes to ``u_partition0``.

The partition's bench ran only the workload, whose ``soft_ready`` is always 1. Only the ``backpressure`` run holds results on the port and sends the corner bursts, so the partition's bench must run it as well.

Clean draws of both levels left the survivors below.

.. list-table::
   :header-rows: 1

   * - level, draw, number
     - mutant
     - why no run saw it
     - caught by
   * - partition, all, 1
     - ``branch_metric.sv`` line 33: ``square8`` adds 16 to ``low_square_q`` of unit 0 when bit 6 of the magnitude is set
     - With the library's weight exponents of 22 or more the extra 16 in ``|delta|^2`` is far below one unit of a term. It needs a small ``d``, a term below 4,095 with ``|delta|`` of 64 or more, and then reaches a soft bit only through a close compare.
     - ``backpressure``, burst 59 (every compare a tie) and burst 54
   * - partition, all, 17
     - ``decision_sram.sv`` line 37: bit 21 of ``mem_rdata`` inverted on the hold path, so it toggles in every cycle without a read
     - The result sender leaves a soft-bit word in that register while the result port is held, and traceback reads the register only in the cycle after it loads. The workload run never holds the port.
     - ``backpressure``
   * - partition, all, 19
     - ``branch_metric.sv`` line 184: bit 18 of weight row 1 of unit 2 stuck at 1, which adds 2^18 to the product
     - The library's exponents of 22 or more shift the extra 2^18 away, except for an occasional carry.
     - ``backpressure``, bursts 49 to 52 and later ones
   * - partition, all, 29
     - ``covariance_estimator.sv`` line 153: ``leading_zeros`` gives 2 instead of 10 for a ``d`` of 12 bits
     - No library burst has a ``d`` shorter than 17 bits.
     - ``backpressure``, bursts 49 and 55
   * - partition, control, 90
     - ``metric_bank.sv`` line 41: ``result_step`` has no reset
     - equivalent (below)
     -
   * - partition, control, 94
     - ``covariance_estimator.sv`` line 627: the clamp of ``d`` to 1 never writes
     - No library burst has a ``d`` at or below 0 before the floor.
     - ``backpressure``, bursts 52 to 54, whose ``d[0]`` is at the floor
   * - partition, control, 101
     - ``whitener.sv`` line 62: the ``LEAD`` label of the ``lead`` logic matches ``IDLE``
     - changes only the latency (below)
     -
   * - top, all, 1
     - ``branch_scheduler.sv`` line 49: ``step`` of ``u_partition0`` has no reset
     - equivalent (below)
     -
   * - top, all, 2
     - ``clock_reset.sv`` line 186: ``gate_enable[3]`` stuck at 1
     - The regional gate of ``u_partition3`` stays open. This changes power only (see the limits below).
     -
   * - top, all, 20
     - ``trellis.sv`` line 62: state 15 of the backward trellis of ``u_partition0`` starts at 0
     - No library burst is weak enough for state 15 to survive the first four steps.
     - ``backpressure``, burst 48
   * - top, control, 100
     - ``branch_scheduler.sv`` line 60: bit 1 of the next ``step`` of ``u_partition1`` inverted in every cycle outside reset
     - equivalent (below)
     -
   * - top, control, 108
     - ``covariance_estimator.sv`` line 557: ``drained`` of ``u_partition2`` ignores the operand register
     - equivalent (below)
     -
   * - top, control, 110
     - ``channel_estimator.sv`` line 42: ``read_term`` of ``u_partition1`` resets to 8
     - equivalent (below)
     -

With ``backpressure`` in the partition's bench, the partition's draw caught 30 of 30 mutants over all modules and 18 of 20 in control logic, and the top's draw 28 of 30 and 17 of 20. The checker proved one more mutant of each draw equivalent and replaced it. What still survives is partition 90 and 101 and top 1, 2, 100, 108 and 110 above.

A later draw over the partition's control logic, taken after the row shifts and the loading were added, left two survivors in ``covariance_estimator.sv``. In that draw's numbering they are:

- 95, line 1045: the clamp of the weight exponent writes 1 instead of 0 (``exponent > reduction ? exponent - reduction : 6'd1``). No burst had an exponent at or below twice its row shift. Corner bursts 62 and 64 now fail on it in ``backpressure``.
- 94, line 835: ``step_advance`` is held at 1 instead of 0 outside ``PROGRAM``. It is equivalent (below).

We did not rerun sign-off's mutant check after adding the bursts, so its new counts are not known.

Run 20's sign-off draws, on the RTL with those bursts, caught 29 of 30 and 18 of 20 at the partition, and 28 of 30 and 17 of 20 at the top. The top's survivors are all-modules 1 and 2 and control 104 and 110, which are top 1, 2, 100 and 108 above, and control 95: the weight exponent's clamp of ``covariance_estimator.sv`` line 1060 writing 1 instead of 0, in ``u_partition3``. Corner bursts 62 and 64 show that mutant at the partition; no run of the top's bench shows it in ``u_partition3``, and which partitions those bursts reach in the top's runs has not been read. It is an open miss, which needs a better test at the top.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

We found no input that lets the following mutants change a port, and the reasons are given here.

- Partition 90, top 1 and top 110 change the reset of ``result_step`` (metric bank), ``step`` (branch scheduler) and ``read_term`` (channel estimator). Each register is loaded by its unit's start (``detect_start`` for the bank and the scheduler, ``channel_start`` for the estimator) before it is first read. It is read only together with a valid flag that has its own reset and rises only after that start: ``metric_valid[0]`` once the first branch has passed the units' pipeline, ``issuing`` three cycles after the start, and ``term_valid`` one cycle after ``reading``. Before the start, ``read_term`` reaches only the estimator's free-running sums, which the first term of every tap reloads, and its SRAM address while ``mem_ce`` is 0. These three resets therefore serve no function.
- Top 100 inverts bit 1 of the next ``step`` in every cycle outside reset. Counting the start cycle as 0, the register then holds the true count in every even cycle and the count with bit 1 inverted in every odd one. Issuing begins in cycle 3, and ``step`` is read only at ``prefetch`` and ``step_end``, subchannels 1 and 3 of a step's last slot. With ``S = ceil(32 / BM_UNITS)`` slots a step lasts 4S cycles and issuing never pauses, so these reads fall in cycles 3 + 4Sk + 4S - 3 and 3 + 4Sk + 4S - 1, which are even. The increment at ``step_end`` starts from the true count, and the inverted bit that it writes is restored in the next cycle, before the next read.
- Top 108 lets ``drained`` ignore ``operand_valid``. The two differ only in a cycle where an issue sits in the operand register and the three stages behind it are empty, which is the cycle after an issue that follows at least three cycles without one. In the step program that happens only inside the issuing steps: in cycle 1 of an ``UPDATE``, ``FIRST`` or ``PASS`` that follows a step without issues, and in cycle 9 of an ``UPDATE``, whose issue at cycle 8 follows the gap of cycles 4 to 7. None of these steps looks at ``drained``. The steps that do (``SHIFT``, ``NORMALIZE``, ``CLAMP``, ``DIVIDE``, ``FINISH``) issue nothing themselves, and each starts either after a step without issues or after a run of at least two consecutive issues (``ROWS``, ``UPDATE`` cycles 8 to 9 or 8 to 11, ``FIRST`` and ``PASS`` cycles 0 to 1).
- Mutant 94 of the later draw sets ``step_advance`` to 1 outside ``PROGRAM``. The signal is read in two places only. The ``step`` register takes ``program_step(0)`` whenever ``state != PROGRAM``, and that branch comes before the one that reads ``step_advance``. The sequencer reads it only in its ``PROGRAM`` arm, and the move from ``ROWS`` to ``PROGRAM`` sets ``step_index`` and ``step_cycle`` to 0 on entry. A 1 outside ``PROGRAM`` therefore reaches no register.
- Partition 101 gives the ``lead`` register the ``LEAD`` arm's ``lead <= 0`` in ``IDLE``, so ``lead`` is 0 on entering ``LEAD`` and the whitener stays there one cycle instead of two. Everything after it runs one cycle earlier. The first product of row 0 (``M10 v0`` at phase 0) then takes ``mem_rdata`` one cycle before row 0 arrives, so row 0's subchannel 1 is whitened from the previous read. A log of the burst SRAM's writes in the workload run showed exactly this and no other difference. No unit reads row 0 after whitening, because the backward trellis reads rows 64 down to 4 and the forward one rows 87 to 147. The soft bits are unchanged and leave one cycle earlier, which the interface does not fix. The second cycle of ``LEAD`` therefore serves only row 0. The whitening of rows 0 to 3, 65 to 86 and 148 to 155 serves no later unit either.

Limits of the bench
-------------------

- The order in which partitions finish cannot be seen at the ports. The ``backpressure`` run checks completion order instead, which equals finishing order as long as a partition takes the same time for every burst. A tie between two partitions cannot be produced, because bursts are streamed to them one at a time.
- The design review asks for a check that no burst beat reaches a partition whose gate is closed. This needs a look inside the DUT, so the bench covers it only through the lost bursts that such a fault would cause.
- The ``test_mode`` run sends its burst with the spacing in core cycles that samples have at 900 MHz (16.276 / 1.1111, rounded up to 15), well above the 4 cycles that test mode needs. With ``scan_clk`` on both sides of the front-end FIFO, the block loses samples to a full FIFO at one sample every 1, 2 or 3 cycles and takes a whole burst at one every 4.
- How many samples a fill loses depends on the FIFO depth, which the interface does not give. The FIFO fills therefore compare the fills with each other and with the counters, not with a fixed figure. The current RTL loses 11 of each 24.
- A regional gate that stays open while its partition is idle changes nothing at the ports, so the bench cannot see it. The partitions' results show only that every gate opens when it must.
- A trellis that started one other state at the metric of the start state differs only in a burst weak enough for that state to survive the first four steps. Corner burst 48 is chosen to show it for state 15 of the backward trellis. A wrong start of another single state is seen only where a corner burst happens to be weak enough for it.
- A partition's latency is not specified, so a change that only moves its results by a cycle cannot be seen.
- The timeslot number arms on symbols 64 to 127 and advances on symbols 0 to 31, so carriers 29 or more symbols apart would advance it more than once, and every run keeps its carriers in step.
