Integration notes
=================

Duboisia-CORR is delivered as one hard block, ``corr_top``, a rectangle of
4,267.20 by 2,135.70 um with its four ``corr_channel`` partitions and 14 SRAMs
inside. You place it as a macro, feed its clocks, resets and supplies, and
connect the ADC and the processor fabric. This page says what the chip around
the block must provide and what it may assume. The ports and the packet
protocol are given in :doc:`interface`, the constraints in
:doc:`constraints`.

Unless a row names another run, the figures here are those of run
release_12 (``runs/release_12.rst``) on the RTL of 17afe17: one
``make release`` from an empty folder that built both levels with an
antenna diode or the input's own tie cell beside every memory input, the
top through its closing ECO, partition antenna stage and partition hold
stage. The channel signed off, at the release bars too. The top passed
every sign-off check but its mutants, which stay open, so these views are
not yet those of a signed-off block. Pin positions, supply straps and
clock arrivals were read from those databases with
``scripts/handoff_views.py`` in the run's hand-off (``make handoff-files
CHANNEL_RUN=release_12 TOP_RUN=release_12``).

Placement and layers
--------------------

The block's LEF obstructs every routing layer, Metal1 to TopMetal2, over its
outline apart from its pins. The obstructions end 10.84 um short of the east
edge, at x = 4,256.36 um, where the block has no shape. Treat the whole
outline as taken all the same: route nothing over the block and place nothing
inside it. Inside the block, signals
use Metal2 to TopMetal1, and TopMetal2 carries only the supply straps.

The signal pins lie on three edges, none on the east edge.

=========== ===== ========= =========== ==================================================================
Edge        Pins  Layer     Pitch (um)  Contents, in order
=========== ===== ========= =========== ==================================================================
west        11    Metal3    4.2         ``clk_core``, ``rst_n``, ``adc_clk``, ``adc_data[0]`` to ``[7]``,
                                        from y = 10.08 to 52.08 um
north       72    Metal2    1.92        ``cfg_*``, ``clk_fab``, ``fab_rst_n``, ``wav_*``, from x = 2,066.40
                                        to 2,202.72 um, above the channel between ``u_channel1`` and
                                        ``u_channel2``
south       23    Metal2    192.96      ``scan_clk``, ``test_mode``, ``scan_en``, then ``scan_in[k]`` and
                                        ``scan_out[k]`` for k = 0 to 9, from x = 11.04 to 4,256.16 um
=========== ===== ========= =========== ==================================================================

Each pin is 0.4 um wide and 1.0 um deep from the edge. Leave a channel of your
own along these three edges wide enough to reach them. The full list, with the
position of every pin, is ``corr_top_pins.csv`` among the hand-off views, and
the order that the flow placed them in is ``flow/corr_top/pin_order.txt``.

Clocks
------

``clk_core`` enters at the SW corner, as the lowest pin of the west edge
(x = 0.5, y = 10.08 um). Bring it there from the chip's clock pad in the same
corner. ``clk_fab`` enters in the middle of the north pins and ``scan_clk`` at
the west end of the south edge. The block derives ``clk_half`` (70 MHz) and
``clk_smp`` (35 MHz) from ``clk_core`` itself. Every input, the clock pins
included, is timed as driven by an ``sg13g2_buf_4``.

The block's own trees add the delays below from each clock pin to its
registers. The mean is that of the top's own registers of the clock,
midway between each one's earliest and latest arrival, as the hand-off
constraints count the port budgets from the register nearest it. The
latest sink counts the partitions' registers too, and is that of
``scripts/timing_checks.py`` at the slow corner, against the
specification's 5.1 ns. ``clk_smp`` has no port budget, so the hand-off
does not measure its mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ns)
     - Mean arrival, slow (ns)
     - Mean arrival, typical (ns)
     - Mean arrival, fast (ns)
     - Latest sink, slow (ns)
   * - ``clk_core``
     - west
     - 7.1428
     - 3.356
     - 2.159
     - 1.486
     - 3.664
   * - ``clk_half``
     - divided
     - 14.2857
     - 3.618
     - 2.329
     - 1.586
     - 3.761
   * - ``clk_smp``
     - divided
     - 28.5714
     -
     -
     -
     - 3.812
   * - ``clk_fab``
     - north
     - 20.0
     - 1.837
     - 1.199
     - 0.833
     - 1.929
   * - ``scan_clk``
     - south
     - 40.0, shift only
     - 3.144
     - 2.042
     - 1.429
     -

The Liberty views carry this latency inside their arcs, so balance your own
tree to the ``clk_core`` and ``clk_fab`` pins, not to the registers behind
them. ``clk_fab`` may run at any frequency up to 50 MHz, the 20 ns period
that the constraints time, with any phase relation to ``clk_core``, and may
stop and restart at any time. While it is stopped, the fabric ports hold, and
the core goes on as it does while ``wav_ready`` is low: loop updates never
wait, and a waveform packet that cannot leave is replaced by the next one of
its channel.

Supplies
--------

``VDD`` and ``VSS`` are 35 straps each on TopMetal2, 5.0 um wide and
4,226.88 um long, running east to west from x = 20.16 to 4,247.04 um. Each
net repeats every 60 um, ``VSS`` from y = 32.68 um and ``VDD`` from
y = 42.68 um (the strap centres). TopMetal2 is the kit's top layer, so join
the straps on TopMetal2, at their ends or by running your own straps onto
them. Connect every strap.

The specification's 3% static drop on each rail is shared between the block's
levels: 1.0% in the top and 2.0% inside each partition. At sign-off the top
dropped 1.67 mV (0.139%, VSS; VDD 1.54 mV, 0.128%) and each
partition 1.26 mV (0.105%, VDD; VSS 1.21 mV, 0.101%) against its 2.0%.
Sign-off holds every TopMetal2 strap at
the supply along its whole length. The drop of your grid up to the straps,
and along the straps if you feed them only at their ends, comes on top of the
block's figure.

Interface timing
----------------

Every budget of the table counts from a reference inside the block. For
``clk_fab`` and ``scan_clk`` that is the clock's arrival at the register
nearest its mean arrival, for ``adc_data`` the edge at the ``adc_clk`` pin.
The hand-off constraints give each reference as numbers for each corner.

================================================= ===== ============ ====================== ================ =================
Ports                                             Mode  Clock        Reference              Input min, max   Output min, max
                                                                                            (ns)             (ns)
================================================= ===== ============ ====================== ================ =================
``adc_data``                                      func  ``adc_clk``  ``adc_clk`` pin edge   1.5, 13.0
``cfg_data``, ``cfg_last``, ``cfg_valid``,        func  ``clk_fab``  register nearest the   0.0, 9.0
``wav_ready``                                                        mean
``cfg_ready``, ``wav_data``, ``wav_last``,        func  ``clk_fab``  register nearest the                    0.0, 10.0
``wav_valid``                                                        mean
``rst_n``, ``fab_rst_n``                          both  none         none                   at most 7.0
``scan_in``, ``scan_en`` and every data input     shift ``scan_clk`` register nearest the   0.0, 16.0
                                                                     mean
``scan_out`` and every data output                shift ``scan_clk`` register nearest the                    0.0, 16.0
                                                                     mean
================================================= ===== ============ ====================== ================ =================

At the slow corner the ``clk_fab`` reference lies 1.739 to 1.935 ns after the
edge at the ``clk_fab`` pin, so a fabric input must settle within about
10.7 ns of that pin edge. The outputs are timed into 20 fF each.

The top's Liberty views hold no arc for ``adc_data``, ``scan_in[9]`` and
``scan_out[8]``. Their registers run on ``clk_smp`` and ``clk_half``, which
the block creates on its own clock muxes, and ``write_timing_model`` writes
arcs only from clocks that are created on a port. For these ports use the
hand-off constraints, which time them as the table above and ADC clock say.

ADC clock
---------

``adc_clk`` forwards ``clk_smp``. It is taken from the ``clk_smp`` branch that
clocks the ADC capture registers, so that hold on ``adc_data`` against its
1.5 ns minimum holds at the block's pins. The window counts from the edge at
the ``adc_clk`` pin: the path out to the ADC, the ADC's clock-to-output time
and the path back to the ``adc_data`` pins must together lie between 1.5 and
13.0 ns. Route ``adc_clk`` and ``adc_data`` side by side from the west edge to
the ADC.

Both edges of ``adc_clk`` leave on rising edges at the ``clk_core`` pin. It
rises on every fourth one and falls two ``clk_core`` cycles later. The top's
Liberty views therefore give ``adc_clk`` one arc, a ``rising_edge`` arc from
``clk_core``. A Liberty view cannot declare a clock, so you must create the
forwarded clock on the block's pin yourself and propagate it. The timer then
takes its latency through that arc. With the block placed as ``u_corr``:

.. code-block:: tcl

   create_generated_clock -name adc_clk -source [get_pins u_corr/clk_core] \
       -divide_by 4 [get_pins u_corr/adc_clk]
   set_propagated_clock [get_clocks adc_clk]

The ``adc_clk`` edges leave the block after the edge at the ``clk_core`` pin
as below, earliest to latest, with ``clk_core`` driven by ``sg13g2_buf_4``,
20 fF on ``adc_clk`` and the 5% derates. ``scripts/handoff_views.py`` timed
the first two rows on the final database with the hand-off
parasitics and the project's constraints, and the last two through the top's
Liberty views in the same conditions, with the clock created as above.

===================== ============== ============== ==============
``adc_clk`` edge      Slow (ns)      Typical (ns)   Fast (ns)
===================== ============== ============== ==============
rising, database      3.423 to 3.809 2.120 to 2.364 1.380 to 1.537
falling, database     3.373 to 3.756 2.086 to 2.327 1.375 to 1.534
rising, view          3.416 to 3.776 2.127 to 2.351 1.389 to 1.536
falling, view         3.366 to 3.720 2.091 to 2.312 1.385 to 1.531
===================== ============== ============== ==============

``make handoff`` writes the views on the flow's own extraction scaled as
sign-off scales it (by 1.12 at the slow corner and 0.88 at the fast one),
so view and database agree within 0.036 ns on ``adc_clk``.

Resets
------

``rst_n`` resets the ``clk_core`` family and ``fab_rst_n`` the ``clk_fab``
domain. Both are active low, assert asynchronously at any time and in any
order, and are released through two-stage synchronizers inside the block, so
the clock of each domain must run while its reset is released. ``rst_n`` also
closes the fabric ports at once, and they open again only once ``clk_fab``
has run for two cycles after its release and seen the core leave reset. A
reset while ``clk_fab`` is stopped therefore keeps the ports closed until
``clk_fab`` runs again. The divided domains leave reset two ``clk_core``
cycles after ``clk_core``. The four-state reset check holds each reset low for
8 cycles of its clock, and you should hold each for at least that long.

A reset of one domain alone does the following (see :doc:`interface`, Resets):

* either reset empties both FIFOs and returns the configuration decoder to
  waiting for a header;
* ``cfg_ready`` and ``wav_valid`` fall as either reset asserts, before the next
  ``clk_fab`` edge. ``cfg_ready`` stays low until both domains have left reset,
  and ``wav_valid`` is low while either is in reset;
* after ``rst_n`` alone, the rest of a configuration packet that the reset cut
  is discarded up to and including its ``cfg_last``, and an output packet that
  the reset cut is closed with the abort word ``0xF0000000`` and ``wav_last``;
* after ``fab_rst_n`` alone, the next output packet starts with its header.

The processor therefore needs no reset of its own when either of the block's
resets is pulsed.

Test
----

Tie ``test_mode``, ``scan_en`` and ``scan_clk`` low in functional use.
``test_mode`` is static. At 1, every root clock mux selects ``scan_clk``, both
dividers are bypassed, and every reset that the block distributes after its
synchronizer is held inactive. ``scan_en`` at 1 then opens every clock gate
and selects each flop's scan input. ``adc_clk`` forwards ``scan_clk`` in test
mode. Hold both reset pins high and shift at 25 MHz or less.

===== ================ ================= ============ ========================================
Chain Ports            Runs through      Flops        Measured on
===== ================ ================= ============ ========================================
0, 1  ``scan_in[0:1]`` ``u_channel0``    3,310 each   ``scan_shift.py --level corr_channel``,
                                                      release_12
2, 3  ``scan_in[2:3]`` ``u_channel1``    3,310 each   same
4, 5  ``scan_in[4:5]`` ``u_channel2``    3,310 each   same
6, 7  ``scan_in[6:7]`` ``u_channel3``    3,310 each   same
8     ``scan_in[8]``   the top           2,835        ``scan_shift.py --level corr_top``,
                                                      release_12
9     ``scan_in[9]``   the top           2,835        same
===== ================ ================= ============ ========================================

Each chain runs from ``scan_in[k]`` to ``scan_out[k]``, 32,150 flops in all.
Chain 8 holds the two divider registers, then the ``clk_core``, ``clk_smp``
and western ``clk_half`` flops, and chain 9 the eastern ``clk_half`` flops and
the ``clk_fab`` flops. A lockup latch sits wherever a chain changes clock
tree.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/`` from
the final databases. ``scripts/handoff_views.py`` writes the constraints,
netlists, parasitics and pin list of a level, rewrites its Liberty views, and
then reads them as you would: the LEF and the Liberty views in a fresh
OpenROAD session beside the kit's LEF and Liberty, each Liberty view in a
harness that holds the block once, and the constraints on the written
netlist. Any warning fails the check. For the partition, replace
``corr_top`` by ``corr_channel``.

=============================== ==================================================================
File                            Contents
=============================== ==================================================================
``corr_top.gds``                layout, partitions included
``corr_top.lef``                abstract
``corr_top_<corner>.lib``       timing view at the slow, typ and fast corners, rewritten (below)
``corr_top.v``                  final netlist without supply pins
``corr_top_pg.v``               final netlist with ``VDD`` and ``VSS``
``corr_top_<corner>.spef``      parasitics at each sign-off corner
``corr_top.func.sdc``,          constraints of each mode
``corr_top.shift.sdc``
``corr_top_pins.csv``           every signal pin with its edge, layer and position, in order
=============================== ==================================================================

The project's constraints count the port budgets from each clock's arrival at
the register nearest its mean, which a procedure of the sign-off installation
measures at run time. The hand-off constraints source nothing: they give
the earliest and latest arrival of that register at each corner as numbers,
with a comment that names the run. Set ``sdc_corner`` before you read them::

    set sdc_corner slow
    read_sdc corr_top.func.sdc

Every port's worst setup and hold slack under the hand-off
constraints, on the written netlist, matched that under the project's
constraints on the database within 0.1 ps, in both modes at all three
corners, for both levels, and neither level's constraints gave a warning.

``write_timing_model`` declares ``VDD`` and ``VSS`` as plain input pins. On
the top it also relates ``adc_clk`` to the generated clock that the
constraints create on that same output port, because ``clk_smp`` starts on a
clock mux inside the block and ``clk_core`` never reaches the port under its
own name. A timer warns on such a group (``STA-1212``) and disables it, so
``adc_clk`` had no arc from ``clk_core`` at all. The hand-off copies of the
views are therefore rewritten as follows:

* ``VDD`` and ``VSS`` are ``pg_pin`` groups (``primary_power`` and
  ``primary_ground``) with the ``voltage_map`` of the kit's SRAM Liberty at
  the corner (1.08, 1.20 and 1.32 V), and every signal pin and bus names them
  as its related power and ground pins.
* On the top, the two ``adc_clk`` groups give way to one ``rising_edge`` group
  from ``clk_core`` (see ADC clock). Its rise tables are taken from the
  rising-edge group and its fall tables from the falling-edge group. The other
  half of each group has no path behind it and is dropped.

Each rewritten file begins with a comment that names the script and the run.
The views under ``build/flow/views``, which the top's own flow links, are
left as written.

The check links the written and the rewritten view of each corner in the
harness and compares every arc of the block, with the ports driven and loaded
as the project's constraints do. Because the timer gives an arc's delay at one
load only, it also compares every pin and bus group of the two files as text.
It then times ``adc_clk`` through the rewritten view, created as in ADC clock,
against the database on the extraction that the views were written from,
within 0.05 ns.

================================= ============= ============== ================ ====================
Views                             Read warnings Arcs unchanged Pin groups alike ``adc_clk``, largest
                                                                                difference (ns)
================================= ============= ============== ================ ====================
``corr_top``, release_12          none          138 of 138     110 of 110       0.036 (slow, fall)
``corr_channel``, release_12      none          328 of 328     223 of 223       no forwarded clock
================================= ============= ============== ================ ====================

The same figures hold at all three corners. On the top, the arc from
``adc_clk`` to itself was dropped and the one from ``clk_core`` added, and no
other arc came or went. ``make handoff`` built and checked both levels'
views from the final databases of run release_12 (35 of 35 checks on the
channel, 43 of 43 on the top).

Crossing and alignment reports
------------------------------

Two reports go with the views. Both link both netlists flat, read each
level's parasitics of one corner in a session of its own, and read the
``func`` constraints. Sign-off's own extraction is taken where sign-off
exported the same database, else the flow's, scaled as sign-off scales it.
On top_route_06, an earlier layout, the two gave the same slacks to the
picosecond.

``scripts/crossing_report.py`` lists every path among ``clk_core``,
``clk_half`` and ``clk_smp``, by launch and capture clock and by the level at
each end, with the path count and the worst setup and hold at the slow and
the fast corner. It reads the constraints twice, once without their false
paths and clock groups, and fails on any path that those remove, on a group
that one partition has and another lacks, on an endpoint left unconstrained,
on a setup edge pair other than the nearest rising edges, and on a false path
or clock group that names two of the three clocks. It also lists each
multicycle of ``constraints/*.sdc`` with its written reason.

``scripts/alignment_report.py`` pairs every divided-clock register of a
crossing with its ``clk_core`` partner and gives the divided edge minus the
``clk_core`` edge, by the partner's level, against the specification's
0.7 ns at both corners.

On run release_12, with sign-off's extraction:

================================ ============ ========= ========= ========= =========
Clock pair                       Endpoints    Setup,    Hold,     Setup,    Hold,
                                 (paths)      slow (ns) slow (ns) fast (ns) fast (ns)
================================ ============ ========= ========= ========= =========
``clk_core`` to ``clk_half``     314 (314)    +1.404    +1.746    +4.749    +0.697
``clk_core`` to ``clk_smp``      3 (3)        +1.460    +3.525    +2.198    +1.478
``clk_half`` to ``clk_core``     476 (732)    +1.769    +1.162    +5.096    +0.350
``clk_smp`` to ``clk_core``      452 (452)    +0.878    +1.640    +4.646    +0.459
``clk_smp`` to ``clk_half``      65 (338)     +2.847    +2.388    +9.605    +0.787
================================ ============ ========= ========= ========= =========

No path runs from ``clk_half`` to ``clk_smp``. Every path is timed as
synchronous at its default edge pair, which is one ``clk_core`` period for
every pair but ``clk_smp`` to ``clk_half``, whose nearest edges lie one
``clk_half`` period apart. The constraints hold no multicycle path, none of
their four false paths covers a crossing, and no endpoint is left
unconstrained. The thinnest setup is ``clk_smp`` to ``clk_core`` in the
``u_channel0`` group (+0.878 ns, from the port's ``smp_valid`` register to
``u_capture.samples_left[4]``), then ``clk_core`` to ``clk_half`` in the
``u_channel0`` group (+1.404 ns, from ``u_dump.dump_q[21]`` to the hub's
``q_q[21]``). The thinnest hold is ``clk_half`` to ``clk_core`` at the
fast corner (+0.350 ns, from the hub's ``u_scheduler.dump_start[0]`` to
``u_channel0``'s ``u_dump.dump_ready``). The divided edges lie within
``clk_half`` +0.292 ns (slow) and -0.092 ns (fast) and ``clk_smp``
+0.293 ns (slow) and -0.239 ns (fast) of their partners, over 1,046 and
455 register pairs. Both reports of that
run are committed in ``doc/reports/``, each naming its generator in its
first line.

Run them with::

    python3 scripts/crossing_report.py --channel CHANNEL_RESULTS --top TOP_RESULTS
    python3 scripts/alignment_report.py --channel CHANNEL_RESULTS --top TOP_RESULTS

Each writes its report to ``build/reports/`` and takes about 3 minutes with
two sessions side by side. Each script was seen to fail on a bad input in
``tests/cases/reports/``, read after the constraints with ``--extra-sdc``:

=========================== ==============================================================================
Case                        Seen
=========================== ==============================================================================
``crossing_false_path.sdc`` the four ``clk_half`` to ``u_channelk`` groups lost all 183 register pairs
                            each, and the false path was flagged in both exception tables: 36 passed,
                            8 failed, exit 1
``alignment_slow_mux.sdc``  ``clk_half`` at +1.290 ns (slow) and +1.224 ns (fast): 11 passed, 11 failed,
                            exit 1
``handoff_unmatched.sdc``   with ``--check-only`` on the channel's hand-off: each of the six sessions
                            read the constraints with two warnings (``pin 'u_no_such_register/D' not
                            found``) and failed: 15 passed, 6 failed, exit 1
=========================== ==============================================================================

The Liberty checks were seen to fail with ``--check-only --corners slow`` on
two bad copies of the top's hand-off:

================= ==============================================================================
Bad copy          Seen
================= ==============================================================================
views as written  ``STA-1212`` twice on reading, ``VDD`` and ``VSS`` read as signal pins, no arc
                  dropped or added, ``adc_clk`` at 0.000 ns from ``clk_core``: 8 passed,
                  6 failed, exit 1
altered view      the rewritten view with the ``adc_clk`` rise and fall delays swapped, and one
                  ``cfg_ready`` and one ``wav_valid`` delay raised by 90 ns: one arc changed by
                  27.692 ns, 108 of 110 pin groups alike, ``adc_clk`` rise -0.138 ns and fall
                  +0.099 ns: 10 passed, 3 failed, exit 1
================= ==============================================================================
