Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each fault below was shown with a failing case, and
the plan was fixed for each. A second reading of the plan and the
requirements added the cases N1 to N5. The last column names the test or run
that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 32 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three macros of 702.83, 702.83 and 416.64 um do not fit in a row in an 880 um partition, and stacked macros face their pins at each other.
     - high
     - Both coherent SRAMs are turned 90 degrees against the west and east edges with their pins inward. The code memory stays unturned on the north edge with its pins facing south.
     - ``scripts/check_floorplan.py`` in CI (orientation, pin sides, halos). Record ``runs/channel_place_01.rst``.
   * - R2
     - About 5,700 scan flops and their adders need about 460,000 um2, not 300,000, which puts the planned outline at 59%.
     - high
     - The partition is planned at about 1.32 mm2 and its outline is recomputed from the first synthesis at 53%.
     - Cell count and outline in ``runs/channel_place_01.rst`` (53.0% at the floorplan). Utilization in ``scripts/check_floorplan.py``.
   * - R3
     - A 10,000-sample interval ends with a 16-sample window, shorter than the 48-sample drain, so lags 64 to 95 of the previous snapshot are lost.
     - high
     - A remainder shorter than ``LAGS/2`` samples is merged into the window before it (at most 127 samples, 14-bit partial sums).
     - Testbench run ``test=intervals`` (1,024, 1,030, 10,000 and 140,000 samples against the scoreboard). Model self-test ``merge_rule``.
   * - R4
     - A 32-bit code accumulator that carries a 12-bit chip index steps in 33.4 chips/s, coarser than the code Doppler in orbit.
     - high
     - A 32-bit chip fraction carries into a separate chip counter that wraps at the code length.
     - Testbench run ``test=workload``, whose DLL writes code words at 2^-32 chip resolution that the scoreboard's NCO follows. Model self-test ``dll_tracks_code_rate``.
   * - R5
     - The accumulate held port B for 96 of 256 cycles, so a dump stalled and the loop latency reached 3,040 to 3,470 cycles at 128 lags.
     - high
     - The accumulate reads on odd cycles and the dump on even cycles, so the dump never stalls.
     - Testbench run ``test=workload``: ``loop_latency_cycles`` 1,976 against the goal of 3,000, with four intervals ending together and every peak at lag 95.
   * - R6
     - A walk-back and the next channel's stream meet on one macro, and a waveform held back by ``wav_ready`` is overwritten unmarked.
     - high
     - The scheduler holds the next grant until the walk-back ends. Each macro has one arbiter (stream, walk-back, packetizer). The status word flags overwritten words.
     - Testbench runs ``test=contention`` (four staggered start orders), ``test=backpressure`` (overwritten and replaced waveforms, lost loop-state packets) and ``test=packet_order`` (replaced waveforms leave in the order of completion).
   * - R7
     - A divider balanced like any ``clk_core`` sink lags its partner edge by 1.8 ns or more.
     - high
     - The dividers are clocked early from the root and left out of the balancing. ``ch_phase`` comes from a separate counter on the balanced tree.
     - RTL assertion ``phase_check`` in ``corr_top`` and the partition's port-timing assertions. The divider edge-alignment report (``scripts/alignment_report.py``) at both corners: on the final top of run release_12, ``clk_half`` +0.292 / -0.092 ns and ``clk_smp`` +0.293 / -0.239 ns (slow / fast) against 0.7 ns.
   * - R8
     - ``fab_rst_n`` in the middle of a code load leaves the decoder counting, so the next header is written into the code memory.
     - high
     - ``cfg_last`` and ``wav_last`` frame the packets. Either reset returns the decoder to waiting for a header. Code loads go only to a stopped channel.
     - Testbench run ``test=resets``: ``fab_rst_n`` in a code load, ``rst_n`` in a waveform packet and in a configuration packet, and an access in the first cycle after each.
   * - R9
     - Shifting a 0 through the ``clk_core`` reset synchronizer resets the partitions in the middle of a shift.
     - high
     - The distributed resets are held inactive in ``test_mode``.
     - Scan shift simulation through every chain (``scripts/scan_shift.py``). The four-state reset check (``scripts/reset_check.py``).
   * - R10
     - A loop update waiting for the sample boundary overwrites a register write of the same NCO word.
     - medium
     - The loop engine is the only NCO writer. Processor words reach it as aiding and ``LOOP_LOAD``.
     - Testbench runs ``test=contention`` (a ``LOOP_LOAD`` override during tracking) and ``test=loop_loads`` (four waiting ``LOOP_LOAD`` writes answered, or marked ``lost``).
   * - R11
     - A stock tree over the 5.5 mm clock path takes 4.2 ns on the wire alone.
     - medium
     - The top's ``clk_core`` trunk is designed on wide Metal5 with large buffers at long spacing.
     - Insertion delay and skew in ``scripts/timing_checks.py``: on the final top of run release_12, ``clk_core`` reaches every sink within 3.664 ns at slow, with 0.558 ns of skew (sign-off's extraction). On the clock tree of run top_cts_05 it was 3.051 ns and 0.526 ns with wires estimated from placement.
   * - R12
     - Capture registers balanced to the partitions miss ADC hold by about 2 ns.
     - medium
     - ``adc_clk`` is taken from the ``clk_smp`` branch that clocks the capture registers.
     - ``func`` hold at the fast corner on ``adc_data``, timed on the top's final database with the project's constraints by ``scripts/handoff_views.py`` in ``make handoff``: +1.982 ns at worst (``adc_data[1]``, run release_12).
   * - N1
     - A noise dip on the leading edge (lags 35 to 40 at 430, 560, 780, 760, 900 and 1000, fraction 128/256) stops the walk at lag 38 with nothing to interpolate, and no result is defined.
     - high
     - A minimum ends the walk only after the power has risen from it by the programmable ``rise`` margin. A walk that ends without a crossing reports ``minimum`` or ``edge`` and the DLL coasts on aiding.
     - Model self-test ``retracker`` (this case exactly). Testbench runs ``test=retrack`` (notched leading edge, rise 0 and 40), ``test=last_lag`` (peak at the last lag, largest lower sum at lag 0) and ``test=sidelobe``.
   * - N2
     - After ``rst_n`` alone the decoder takes a word in the middle of a code load as a header, and a cut waveform packet joins the next one.
     - high
     - ``clk_fab`` keeps an in-packet bit per stream that ``rst_n`` does not clear. The rest of a cut configuration packet is discarded through its ``cfg_last``, and a cut output packet is closed with an abort word.
     - Testbench run ``test=resets`` (abort word, discard through ``cfg_last``, ``cut`` flag).
   * - N3
     - An asynchronous reset of one domain clears registers of the domain that keeps running between its clock edges.
     - high
     - Either reset clears the ``clk_fab`` side's view of the core as it asserts, and a reset synchronizer on ``clk_fab`` releases it, so ``cfg_ready`` and ``wav_valid`` fall at once. The ``clk_half`` side sees ``fab_rst_n`` through a synchronizer, as a synchronous clear, and restarts its FIFO pointers only after ``clk_fab`` has seen the core leave reset. Pointer synchronizers are one stage longer than the clear's.
     - Testbench runs ``test=resets`` in mid-traffic at ``clk_fab`` periods of 20 and 50 ns, with ``cfg_ready`` and ``wav_valid`` checked low at every ``clk_fab`` edge while ``rst_n`` is low, and ``test=core_reset`` (``rst_n`` at ``clk_fab`` periods of 20.05, 40, 50 and 100 ns). The crossings check of the top's sign-off run (passed, runs clean_02, clean_02b, clean_03, clean_04, clean_04b, clean_05, release_10, release_11, release_11b and release_12).
   * - N4
     - A channel stopped and restarted gets the loop update computed for its previous satellite.
     - high
     - A stop cancels the channel's waiting or active dump, walk-back and loop update, and clears its incoherent run, loop rates and held I and Q. A restart waits until that is done.
     - Testbench runs ``test=stops`` (40 stops swept over the cycles after an interval end) and ``test=contention``.
   * - N5
     - The DLL acts on the running incoherent sum after every interval, so it corrects one error several times and overshoots.
     - medium
     - The DLL updates once per incoherent run from the finished sum. The FLL and the NCO write still follow every coherent interval.
     - Testbench run ``test=intervals`` (DLL flag once per run, FLL flag every interval).
