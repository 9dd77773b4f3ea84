Duboisia-CORR specification
===========================

Duboisia-CORR is the closed-loop specular tracking correlator of a spaceborne
GNSS-R altimetry receiver. It tracks four sea-surface reflections of GPS L1
C/A or Galileo E1 signals at once. Four identical channel partitions correlate
the 4-bit I/Q sample stream against a local C/A or BOC(1,1) replica at
``LAGS`` lags each. The shared top turns their coherent sums into power
waveforms, finds the leading edge of each waveform, closes a code loop and a
carrier loop per channel, and exchanges packets with the processor. The block
is built in IHP SG13G2 at 140 MHz.

The ports, registers, packets and exact arithmetic are given in
:doc:`interface`. This page gives the structure, the clocking, the floorplan
and the main sizes and margins, with their derivations.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - Partition
     - ``corr_channel``
     - ``u_channel0`` to ``u_channel3``, hardened once and placed four times
     - one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (code memory), two
       ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (coherent I and Q)
   * - Top
     - ``corr_top``
     - the block
     - two ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (incoherent banks)

The sizing parameter is ``LAGS`` in package ``corr_pkg``. It must be a
multiple of 4 between 64 and 128. The correlator count is ``LAGS/4``. One
coherent bank holds ``LAGS`` words, so two banks fit a 256-word macro. One
incoherent bank holds ``4 LAGS`` words, which fits 512.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Clocks
   * - ``clk_core``
     - port, west edge at the SW corner
     - 7.1428
     - every partition, the top's clock generator and phase counter
   * - ``clk_half``
     - divide by 2 in the top's clock generator
     - 14.2857
     - dump receive, power, incoherent SRAMs, retracker, loop engine,
       configuration decoder, packetizer, core side of both FIFOs
   * - ``clk_smp``
     - divide by 4 in the top's clock generator
     - 28.5714
     - ADC capture and the sample broadcast
   * - ``adc_clk``
     - output port, forwarded ``clk_smp``
     - 28.5714
     - the ADC, off block
   * - ``clk_fab``
     - port, north edge
     - 20.0
     - fabric side of both FIFOs
   * - ``scan_clk``
     - port, south edge
     - 40.0
     - every register in mode ``shift``

``clk_half`` and ``clk_smp`` rise together with ``clk_core``. Every path
among these three clocks is timed as synchronous at the default edge pair,
the closest pair of a launching and a later capturing rising edge. That is one
``clk_core`` period (7.1428 ns) for a path to or from ``clk_core``, and one
``clk_half`` period (14.2857 ns) for a path from ``clk_smp`` to ``clk_half``.
None is a false path and none is a
multicycle path. ``clk_fab`` meets ``clk_half`` only in the two asynchronous
FIFOs, whose Gray pointers cross through two-stage synchronizers. Those paths
are bounded by ``set_max_delay -ignore_clock_latency`` of 7.0 ns at most, with
``set_false_path -hold``.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, a clock mux at each clock root selects ``scan_clk``,
both dividers are bypassed and every clock gate is transparent through its
test enable.

A partition runs on ``clk_core`` alone. It sees the divided clocks' phase as
``ch_phase``, the count of the ``clk_core`` cycle within the sample. The top
drives ``ch_phase`` from one counter on the balanced ``clk_core`` tree, through
a pipeline whose depth is allowed for.

A port's budget counts from one register of the top, the reference of the
budget's clock. It is the register of the top itself, not of a partition or a
memory, whose clock arrival lies nearest the mean arrival of that clock over
the top's own flip-flops and latches, taken at each corner from the midpoint
of the early and late arrival of the active edge. Clock gates and dividers are
left out of the mean, since their outputs are clocks, and the reference must
see a rising, uninverted edge. Sign-off picks this register, and the project's
flat timing check, which links the partitions' netlists, uses the same one.

Resets
------

``rst_n`` resets the ``clk_core`` family and ``fab_rst_n`` the ``clk_fab``
domain. Both assert asynchronously and release through a synchronizer in each
domain. The divided domains release two ``clk_core`` cycles after
``clk_core``, on a ``ch_phase`` of 0. In ``test_mode`` every distributed reset
is held inactive, so that shifting a chain through a synchronizer never resets
other registers. What a reset of one domain alone does is given in
:doc:`interface`.

Partition datapath
------------------

Each sample takes exactly four ``clk_core`` cycles, and every lag of every
sample is correlated.

1. The sample is registered in the cycle after ``ch_phase`` is 0.
2. The carrier NCO rotates it to baseband with a 16-entry table.
3. The code NCO steps a 32-bit chip fraction that carries into a chip counter.
   The replica is the chip from the code memory, times the sine-phased
   BOC(1,1) subcarrier for E1. Code words are prefetched well ahead of use.
4. The replica delay line shifts once per sample through ``4 LAGS`` entries and
   is clock-gated to the sample rate. Lag ``L`` is at tap ``L`` times the
   spacing.
5. Correlator ``j`` serves lag ``4j+k`` in cycle ``k`` of each sample.
6. Partial sums cover windows of 64 samples. At the end of a window they are
   copied to a snapshot bank and cleared. A last window shorter than the drain
   time is merged into the window before it.
7. The accumulate engine drains the snapshot into the coherent SRAMs by
   read-modify-write. Port B reads on odd cycles only, the read data is
   registered at the macro, and port A writes the sum.
8. At the end of a coherent interval the two banks swap and the finished bank
   is streamed to the top on request, one word per ``clk_half`` cycle, from
   reads on the even cycles.
9. New NCO words from the top take effect at the next sample boundary.

Top datapath
------------

1. The ADC samples are captured on ``clk_smp`` at the west edge and broadcast
   along the hub to a last register below each partition.
2. The dump scheduler grants one channel at a time in the order in which the
   banks finished.
3. Power is ``Is^2 + Qs^2`` after a programmable shift.
4. Incoherent accumulation reads one 512x32 macro and writes the other, with a
   parity bit per channel.
5. The retracker finds the peak as the sums stream past, walks back through the
   just-written macro to a programmable fraction of the peak without passing a
   minimum deeper than the rise margin, and interpolates the crossing to 1/64
   lag. This rejects the side peaks of the BOC(1,1) correlation, which lie half
   a chip either side of the main peak ("Binary-Offset-Carrier modulation
   techniques with applications in satellite navigation systems", Section 2;
   "Advanced Global Navigation Satellite System Receiver Design", Chapter 5).
6. One time-shared multiplier runs a second-order DLL once per incoherent run
   and a second-order FLL on the cross and dot products every coherent
   interval, with rate aiding, and writes the NCO words.
7. The configuration decoder and the packetizer sit on the core side of the
   two FIFOs.

Sizes and margins
-----------------

Sample arithmetic
~~~~~~~~~~~~~~~~~

The 4-bit samples lie within -8 and 7 and the table entries within -3 and 3,
so a baseband sample lies within -48 and 48 and needs 7 bits. A window of at
most 127 samples sums to at most 6,096 in magnitude, which needs 14 bits
signed. A coherent interval of 262,143 samples, the largest ``INTERVAL``, sums
to at most 12.6 million, well inside 32 bits, so the coherent sums never wrap.

Drain and dump
~~~~~~~~~~~~~~

The accumulate engine drains one lag every two cycles, so a snapshot takes
``2 LAGS`` cycles, which is ``LAGS/2`` samples (48 at 96 lags). That fits the
64-sample window up to 128 lags. A last window shorter than ``LAGS/2`` samples
would be overwritten before it drains, so it is merged into the window before
it, which then holds at most ``64 + LAGS/2 - 1`` samples (127 at 128 lags). A
dump streams ``LAGS`` words at one per ``clk_half`` cycle, ``2 LAGS``
``clk_core`` cycles, and uses only the even cycles that the accumulate engine
leaves free.

SRAM access budgets
~~~~~~~~~~~~~~~~~~~

Access times are read from the kit's slow-corner Liberty files
(1.08 V, 125 C).

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock
     - Period (ns)
     - Access (ns)
     - Margin and treatment
   * - 2P 256x32 (coherent)
     - ``clk_core``
     - 7.14
     - 5.25 to 5.55
     - about 1.6 ns to a register beside the macro, so the read data is
       registered there before the adder
   * - 1P 256x32 (code)
     - ``clk_core``
     - 7.14
     - 5.13 to 5.41
     - registered beside the macro in the same way
   * - 1P 512x32 (incoherent)
     - ``clk_half``
     - 14.29
     - 6.38 to 6.66
     - about 7.6 ns for the adder or comparator behind it

Loop latency
~~~~~~~~~~~~

The budget runs from the last sample of a coherent interval to the new NCO
words taking effect in every partition, with four intervals ending in the same
cycle and every peak at the last lag. It must stay within 3,000 ``clk_core``
cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - 96 lags
     - 128 lags
   * - last drain, one lag every two cycles
     - 200
     - 260
   * - four dumps in turn, one word per ``clk_half`` cycle
     - 780
     - 1,040
   * - four retracker walk-backs, one read per ``clk_half`` cycle
     - 850
     - 1,110
   * - four channels of DLL and FLL
     - 130
     - 130
   * - NCO delivery and the next sample boundary
     - 20
     - 20
   * - total, ``clk_core`` cycles
     - 1,980
     - 2,560

In the testbench workload (``loop_latency_cycles``) this case takes 1,976
cycles at 96 lags and 2,552 at 128 lags.

Top size by unit
~~~~~~~~~~~~~~~~

The plan gave the top about 15,000 cells of its own. That was an estimate
made before any RTL existed. The first synthesis measured about 43,000, and
the measured size stands: the outline and the locked cell ceiling are set
from it, not from the plan. The table shows where the top's cells go in the
synthesized netlist (``1_2_yosys.v`` of the base flow at the RTL freeze,
43,453 cells in run release_11, the figure ``synth_cells`` of
``runs/signoff.csv``). The four partitions are not counted in it.

The netlist is flat, and synthesis keeps a hierarchical name only on
registers and instantiated cells (5,675 of them). Every other cell
is given to the unit of the named cells that its output reaches first, through
unnamed logic (32,975 cells), or failing a single one, to the unit of those
that feed it (4,285). The 518 cells that reach several units either way are
listed apart. Each row holds a unit's own cells only, so the loop engine's row
leaves out its multiplier. A unit of less than 1% of the cells is counted with
its parent. Areas are those of the kit's slow Liberty. The buffers are those
that ABC leaves (10,508 cells, 90,383 um2), which the floorplan removes.

.. Generated by scripts/unit_sizes.py from the synthesized top; run it again
   rather than edit the table.

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 10 10 10

   * - Unit
     - Module
     - Cells
     - Flip-flops
     - Buffers
     - Cell area (um2)
   * - ``u_hub.u_engine``
     - ``hub_loop_engine``
     - 9,141
     - 1,456
     - 2,521
     - 133,693
   * - ``u_hub.u_packetizer``
     - ``hub_packetizer``
     - 6,585
     - 877
     - 1,496
     - 90,608
   * - ``u_hub.u_retracker``
     - ``hub_retracker``
     - 4,955
     - 347
     - 1,147
     - 56,813
   * - ``u_hub.u_power``
     - ``hub_power_detector``
     - 4,027
     - 179
     - 773
     - 43,489
   * - ``u_hub.u_engine.u_multiplier``
     - ``hub_multiplier``
     - 3,961
     - 99
     - 877
     - 47,065
   * - ``u_hub.u_registers``
     - ``hub_top_registers``
     - 3,237
     - 721
     - 1,022
     - 54,953
   * - ``u_hub``
     - ``waveform_hub``
     - 2,981
     - 575
     - 628
     - 51,167
   * - ``u_hub.u_tracker``
     - ``hub_interval_tracker``
     - 1,585
     - 212
     - 393
     - 21,466
   * - ``u_fabric_interface.u_output_fifo``
     - ``async_fifo``
     - 1,529
     - 302
     - 436
     - 24,540
   * - ``u_fabric_interface.u_config_fifo``
     - ``async_fifo``
     - 1,465
     - 310
     - 369
     - 24,039
   * - ``u_config_decoder``
     - ``config_decoder``
     - 1,337
     - 158
     - 329
     - 17,591
   * - ``u_hub.u_accumulator``
     - ``hub_incoherent_accumulator``
     - 758
     - 105
     - 153
     - 10,676, and 2 SRAMs of 159,440
   * - ``u_fabric_interface.u_output_framing``
     - ``output_framing``
     - 482
     - 36
     - 61
     - 5,755
   * - ``u_adc_capture``
     - ``adc_capture``
     - 193
     - 42
     - 44
     - 3,502
   * - ``u_channel_port0``
     - ``channel_port``
     - 158
     - 56
     - 13
     - 3,556
   * - ``u_channel_port1``
     - ``channel_port``
     - 158
     - 56
     - 13
     - 3,556
   * - ``u_channel_port2``
     - ``channel_port``
     - 157
     - 56
     - 13
     - 3,551
   * - ``u_channel_port3``
     - ``channel_port``
     - 157
     - 56
     - 13
     - 3,551
   * - ``u_fabric_interface``
     - ``fabric_interface``
     - 39
     - 11
     - 4
     - 767
   * - ``u_reset_generator``
     - ``reset_generator``
     - 15
     - 12
     - 0
     - 610
   * - ``u_clock_generator``
     - ``clock_generator``
     - 9
     - 2
     - 1
     - 205
   * - ``u_phase_counter``
     - ``phase_counter``
     - 6
     - 2
     - 2
     - 132
   * - logic shared by several units
     - several
     - 518
     - 0
     - 200
     - 4,320
   * - total
     -
     - 43,453
     - 5,670
     - 10,508
     - 605,605

The loop engine and its multiplier take 13,102 cells, almost a third of
the top, because the engine keeps the loop state, aiding, NCO words and loop
records of all four channels in registers beside its one shared multiplier. The
packetizer, the retracker and the power detector follow. The logic cells
alone, without the buffers, come to 32,945 cells and 515,222 um2. Run the
count with::

    python3 scripts/unit_sizes.py

Floorplan
---------

The die is a rectangle twice as wide as it is tall. The four partitions stand
in a row along the north, ``u_channel0`` in the west to ``u_channel3`` in the
east, all in R0, with channels of 40 um at most between them. The hub is a
strip along the whole south edge with the top's logic and both 512x32 SRAMs.
The clock generator, the reset synchronizers and the ADC capture sit at its
west end beside the SW corner. The FIFOs sit below the middle channel, which
carries the north ports down.

In a partition every port is on the south edge, with ``clk_core`` in the
middle. The two coherent SRAMs are turned by 90 degrees and stand against the
west and east edges (I in the west, Q in the east) with their pins facing
inward. The code memory lies unturned along the north edge with its pins
facing south. The accumulate logic sits beside each coherent SRAM, the
correlator array and snapshot bank in the middle, and the sample input, NCOs
and dump output near the south edge.

The partition outline is set from the synthesized cell area and the three
macros at a utilization of 53% (cell and macro area over core area at the
floorplan). The first plan, about 460,000 um2 of cells and 242,000 um2 of
SRAM, gives about 1.32 mm2, for example 880 by 1,500 um, and a die of about
3,700 by 1,850 um with a hub about 300 um tall. The figures measured at the
first synthesis are recorded in ``runs/``.

The hub is 480 um tall, about 130 um more than its cells and memories need at
53%, because the east-west buses of four partitions overflowed a hub of
370 um at global routing. With the hub at 480 um a partition measures
1,026.72 by 1,614.06 um and the die 4,267.20 by 2,135.70 um
(``make top-floorplan``, ``flow/README.rst``). A fence that held the FIFOs
below the middle channel overflowed global routing at its edges, so they
are placed without one and lie east of that channel's mouth
(``runs/top_place_06.rst``).

Clock tree
----------

The ``clk_core`` trunk is designed, not left to the tree builder. It runs east
along the hub on wide Metal5 with a non-default rule and large buffers at long
spacing, and taps each partition's pin. Each partition builds its own tree from
its south-edge pin. The longest path is about 3.5 mm of top trunk and 2 mm
inside ``u_channel3``, which must stay within 5.1 ns of insertion delay at the
slow corner.

The dividers are clocked from the ``clk_core`` root ahead of the trunk, earlier
than the other sinks by the divider's clock-to-output delay, the test mux and
the divided trees. Their clock pins are left out of the ``clk_core``
balancing, and the divider registers feed nothing but the clock path. The
divided trees are balanced to the partitions' ``clk_core`` sinks, using the
partition's clock latency from its timing view. At every crossing register
the divided clock edge must lie within 0.7 ns of the ``clk_core`` edge at its
partner, at the slow and the fast corner. ``adc_clk`` is taken from the
``clk_smp`` branch that clocks the ADC capture registers. Skew within each
domain must stay within 0.7 ns.

Power grid
----------

A partition has Metal1 rails, Metal5 straps and TopMetal1 straps that carry
its supply pins. Metal5 straps cross the code memory's upright Metal4 supply
pins. The turned coherent SRAMs' Metal4 supply pins run east to west, so
TopMetal1 straps cross them with via stacks. The top adds TopMetal1 and
TopMetal2 over the hub and joins each partition's TopMetal1 pins from
TopMetal2. The specification's 3% static drop is shared as 2.0% inside a
partition and 1.0% in the top.

Testbenches
-----------

The partition has a testbench of its own, which drives its ports as the
Interface defines them and checks every output at every ``clk_core`` edge
against a model of the channel. Its sustained workload run (a sample in every
fourth ``clk_core`` cycle, every lag, one bank streamed in every interval and
new NCO words after it, no stop) gives the partition's activity for power.
The partition is hardened once and signed off on its own, so its power comes
from a run at its own ports, and that run loads the correlators, the coherent
memories and the dump port at the rate of the top's workload. The top's
testbench tests the four copies where they stand, and the top's power counts
each copy at the partition's figure.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Setup, both modes, slow corner (1.08 V, 125 C) with 5% OCV
     - no negative slack
   * - Hold, slow and fast corners
     - no negative slack
   * - Setup uncertainty
     - 3% of each period
   * - Hold uncertainty
     - 50 ps
   * - Insertion delay, block clock port to any sink, partitions included
     - 5.1 ns
   * - Skew within each domain
     - 0.7 ns
   * - Divided clock edges against ``clk_core`` at crossing registers
     - 0.7 ns, both corners
   * - Partition utilization at the floorplan
     - 53%
   * - Channels between partitions
     - 40 um at most
   * - Static IR drop
     - 2.0% in a partition, 1.0% in the top
   * - Loop latency
     - 3,000 ``clk_core`` cycles
   * - Throughput
     - 4 ``clk_core`` cycles per sample on every channel

RTL freeze
----------

The RTL is frozen at commit 17afe17, the last change to ``rtl/``. The
bench, the model and the flow may still change. An RTL change after the
freeze needs a reason from a report, a row of the review table or a failing
test, named in its commit.
