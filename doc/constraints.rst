Timing constraints
==================

Duboisia-CORR is timed in two modes at each level. In ``func`` the block runs
on ``clk_core``, its two divided clocks and ``clk_fab``. In ``shift`` every
register runs on ``scan_clk`` and only the scan chains move. Each mode has one
SDC per level, and the sign-off configurations name the modes alike.

============ ===================================== ======================================
Level        ``func``                              ``shift``
============ ===================================== ======================================
corr_top     ``constraints/corr_top.func.sdc``     ``constraints/corr_top.shift.sdc``
corr_channel ``constraints/corr_channel.func.sdc`` ``constraints/corr_channel.shift.sdc``
============ ===================================== ======================================

The SDC files are read from the repository root. Because sign-off reads the
layout flat, they name ports and leaf pins only, by the flow's flat instance
names (``u_clock_generator.u_half_mux.u_cell``).

Clocks
------

============ ===== ========================================= =========== ================================
Clock        Mode  Defined on                                Period (ns) Uncertainty, setup and hold (ns)
============ ===== ========================================= =========== ================================
``clk_core`` func  port ``clk_core``                         7.1428      0.2143, 0.05
``clk_half`` func  ``u_clock_generator.u_half_mux.u_cell/X`` 14.2857     0.4286, 0.05
``clk_smp``  func  ``u_clock_generator.u_smp_mux.u_cell/X``  28.5714     0.8571, 0.05
``adc_clk``  func  port ``adc_clk``, from ``clk_smp``        28.5714     0.8571, 0.05
``clk_fab``  func  port ``clk_fab``                          20.0        0.6, 0.05
``scan_clk`` shift port ``scan_clk`` (top),                  40.0        1.2, 0.05
                   port ``clk_core`` (partition)
``adc_clk``  shift port ``adc_clk``, from ``scan_clk``       40.0        none, 0.05
============ ===== ========================================= =========== ================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, as the
specification requires. A path between two clocks carries the uncertainty of
its capture clock, so a ``clk_core`` path captured on ``clk_half`` is charged
0.4286 ns. Every session derates cells and nets by 5%, early and late.

The divided clocks are created on the outputs of the clock muxes that follow
the divider registers, with port ``clk_core`` as their source, and divide by
2 and 4. The timer traces their latency through the divider's clock-to-output
and the mux, which is the delay that the divided trees must make up. A
generated clock on the divider register's own output stops the tree builder,
so the mux output is also where both divided trees start.

``adc_clk`` is a generated clock on its output port. The port is driven by the
buffer on the ``clk_smp`` branch that clocks the ADC capture registers, so the
sample inputs are timed from the pin edge of the clock that the ADC sees. In
``shift`` the same port forwards ``scan_clk``, and it is declared there too,
so that it is a clock and not an output without a delay.

``clk_core``, ``clk_half`` and ``clk_smp`` are one synchronous family, and
all three rise together. Every path among them is timed at its default edge
pair, which is the closest pair of a launching rising edge and a later
capturing rising edge. A path to or from ``clk_core`` therefore gets one
``clk_core`` period. A path between the two divided clocks gets one
``clk_half`` period, since every ``clk_smp`` edge is also a ``clk_half`` edge.
Hold is checked on coincident rising edges in every pair.

============================================ =================
Launch and capture clocks                    Setup window (ns)
============================================ =================
``clk_core`` to or from ``clk_half``         7.1428
``clk_core`` to or from ``clk_smp``          7.1428
``clk_smp`` to ``clk_half``                  14.2857
``clk_half`` to ``clk_smp`` (no path runs)   14.2857
============================================ =================

No path among them is false and none is a multicycle path. ``clk_fab`` is
asynchronous to all three (see Exceptions).

Modes
-----

============= ======== ========= ==================================================
Port          ``func`` ``shift`` Effect
============= ======== ========= ==================================================
``test_mode`` 0        1         Root muxes select ``scan_clk``, dividers bypassed,
                                 distributed resets held inactive
``scan_en``   0        1         Flops take their scan input, clock gates open
                                 through their test enable
============= ======== ========= ==================================================

Both pins are held by ``set_case_analysis``, so ``shift`` times the shift
paths and not the capture cycle. The functional data ports are timed in
``shift`` at the scan window too, because the tester drives and strobes every
pin on the ``scan_clk`` cycle. No input or output is then left without a
delay.

Top-level ports
---------------

Every input, the clock ports included, is driven by ``sg13g2_buf_4``, and every
output is loaded with 20 fF. Delays count from the mean clock arrival at the
registers of the named clock (``at_mean_arrival``), except those of
``adc_data``, which count from the ``adc_clk`` pin. Ports without a clock are
bounded by ``set_max_delay -ignore_clock_latency`` (see Exceptions).

======================================================== ===== ============ ============== ===============
Ports                                                    Mode  Clock        Input min, max Output min, max
======================================================== ===== ============ ============== ===============
``adc_data``                                             func  ``adc_clk``  1.5, 13.0
``cfg_data``, ``cfg_last``, ``cfg_valid``, ``wav_ready`` func  ``clk_fab``  0.0, 9.0
``cfg_ready``, ``wav_data``, ``wav_last``, ``wav_valid`` func  ``clk_fab``                 0.0, 10.0
``scan_in``, ``scan_en`` and every functional input      shift ``scan_clk`` 0.0, 16.0
``scan_out`` and every functional output                 shift ``scan_clk``                0.0, 16.0
``rst_n``, ``fab_rst_n``                                 both  none         at most 7.0
``scan_in[0:8]``                                         func  ``clk_core`` 0.0, 1.0
``scan_in[9]``                                           func  ``clk_half`` 0.0, 1.0
``scan_out``                                             func  none                        at most 7.0
======================================================== ===== ============ ============== ===============

The ADC drives sample ``k`` after ``adc_clk`` edge ``k``, and the capture
registers take it on edge ``k+1``, which is the default edge pair of
``adc_clk`` and ``clk_smp``. The hold check on the same edge holds only
because ``adc_clk`` leaves from the capture registers' own clock branch, so
keep the forwarding buffer on that branch.

Partition port budgets
----------------------

All partition ports are on ``clk_core`` and face the hub along the
partition's south edge. The registers that drive the inputs and receive the
outputs (``channel_port`` and the hub's receive registers) are placed in the
hub directly below their partition. A boundary net therefore runs at most
about 550 um, which is half the partition's width along its edge and the
climb from the hub row to the pin. The first channel floorplan
(``make channel-floorplan``) is 977 um wide.

The budgets are worked at the slow corner with ``sta`` and the kit's
``sg13g2_stdcell_slow_1p08V_125C.lib``. A ``sg13g2_dfrbp_1`` launches into a
``sg13g2_buf_4`` that drives 550 um of signal wire (95 fF at the flow's
0.173 fF/um and 2.07 ohm/um), and a second ``sg13g2_dfrbp_1`` captures.

==================================================== ====
Input, top side                                      ns
==================================================== ====
Clock to output of the launching flop                0.29
``sg13g2_buf_4`` into 550 um of wire                 0.25
Wire delay (Elmore)                                  0.05
Late derate, 5%                                      0.03
Skew between the top register and the partition mean 0.70
Total                                                1.32
Budget, 35% of 7.1428                                2.50
==================================================== ====

The input budget leaves 1.18 ns for a second repeater, or for a longer route
where the pin order puts a port away from its register. Inside the partition
an input then has 65% of the period to its first register.

======================================================== ====
Output, top side                                         ns
======================================================== ====
Repeater and wire to the receive register                0.30
Setup of the receive register                            0.26
Skew between the partition mean and the receive register 0.70
Capture uncertainty (``clk_half``)                       0.43
Total                                                    1.69
Budget, 65% of 7.1428                                    4.64
======================================================== ====

An output must leave the partition within 35% of the period (2.50 ns) after
the mean clock arrival, which suits its output registers beside the south
edge. The top takes the larger share, because the hub's receive registers on
``clk_half`` carry the larger uncertainty.

===================================================================================== ===== ============== ===============
Ports                                                                                 Mode  Input max (ns) Output max (ns)
===================================================================================== ===== ============== ===============
``ch_phase``, ``smp_*``, ``reg_*``, ``nco_*``, ``dump_start``, ``rst_n``, ``scan_in`` func  2.50 (35%)
``dump_*``, ``ch_status``, ``scan_out``                                               func                 4.64 (65%)
every input but ``clk_core``                                                          shift 20.0 (50%)
every output                                                                          shift                24.0 (60%)
===================================================================================== ===== ============== ===============

Every minimum delay is 0.0, and the ports are driven by ``sg13g2_buf_4`` and
loaded with 20 fF, like the top's. The partition alone therefore assumes that
its inputs change no earlier than its mean clock arrival. Hold across the
boundary is closed at the top, which times the partition through its Liberty
view and repairs there. At the fast corner the same launch takes only 0.20 ns
(the same ``sta`` run with ``sg13g2_stdcell_fast_1p32V_m40C.lib``), so a top
register clocked 0.7 ns early needs hold buffers at the top.

``rst_n`` is a timed input of the partition, not an asynchronous one. The top
releases it from a ``clk_core`` reset synchronizer below each partition, so
its release is synchronous to ``clk_core``, and the recovery and removal
checks at every flop of the partition must hold. It takes the input budget
like the other inputs.

In ``shift`` the top's scan ports have 16 ns outside the block. The longest
run from the south-edge scan ports to ``u_channel3`` is up to 4 mm, which takes
about 2.4 ns as 500 um segments of ``sg13g2_buf_4`` and wire at 0.30 ns each.
An input therefore reaches the partition pin by 18.4 ns, within its 20 ns. An
output leaves the partition by 16 ns, reaches the top's port by 18.4 ns, and
with the 16 ns outside still ends 4.4 ns inside the period after the 1.2 ns
uncertainty.

Exceptions
----------

Every exception in the SDC files has its reason in a comment right above it.
None covers a whole clock, and none lies among ``clk_core``, ``clk_half`` and
``clk_smp``.

============= ========================================================= =======================================================
File          Exception                                                 Reason
============= ========================================================= =======================================================
all four      ``set_case_analysis`` on ``test_mode`` and ``scan_en``    Selects the mode (see Modes)
corr_top func ``create_generated_clock`` on the two clock mux outputs   The divided trees start after the dividers (see Clocks)
corr_top both ``set_max_delay 7.0 -ignore_clock_latency`` and           Each reset asserts asynchronously and is released
              ``set_false_path -hold`` from ``rst_n`` and ``fab_rst_n`` through a two-stage synchronizer in its own domain
corr_top func ``set_max_delay 7.0 -ignore_clock_latency`` and           The two clocks meet only in the two FIFOs and their
              ``set_false_path -hold`` between ``clk_fab`` and          running flags, all behind two-stage synchronizers
              ``clk_half``, both ways
corr_top func ``set_max_delay 7.0 -ignore_clock_latency`` and           The scan outputs carry no data while ``scan_en`` is 0,
              ``set_false_path -hold`` to ``scan_out``                  and a chain may end in any domain
============= ========================================================= =======================================================

The 7.0 ns bound is the specification's longest bound on an asynchronous
crossing or input. On the FIFO paths it keeps the bits of a Gray pointer
within half a ``clk_half`` period of each other, well under one destination
cycle, and a FIFO word settles long before the write pointer that covers it
has passed the synchronizer.

The sign-off configuration lists the same crossings by scheme. The Gray
pointers and the two running flags are synchronizers, the FIFO words are
qualified by the pointers, and the two reset pins are resets in ``func`` and
static in ``shift``. Synthesis merges the top bit of each Gray pointer with
that of its binary count, so the binary pointers are listed with the Gray
ones.

Using the constraints in the flow
---------------------------------

The port budgets call ``at_mean_arrival`` from the sign-off tool's
``sdc.tcl``. Before the clock tree it returns ``-clock CLOCK``. After the tree
it returns ``-clock CLOCK -reference_pin PIN``, for the register nearest the
mean arrival at every corner. The flow must therefore source the SDC again
after clock tree synthesis and before timing repair, with the tree marked as
built:

.. code-block:: tcl

   set ::clock_tree_built 1
   source $::env(PROJECT_DIR)/constraints/corr_channel.func.sdc

The partition SDC drives every input port with ``sg13g2_buf_4``, ``clk_core``
included. ``write_timing_model`` would count the clock port's driver into
every arc of the partition's Liberty view, while at the top the trunk buffer
already drives that pin. The views are therefore written from the flow's copy
of this SDC without its ``set_driving_cell`` lines, one corner in each
session.

Checking the constraints
------------------------

You can hold the SDC files to the specification's limits before routing, on a
synthesized netlist or a placed database of either level:

.. code-block:: sh

   signoff run -j 4 signoff/corr_channel.toml --early build/flow/corr_channel/results/ihp-sg13g2/corr_channel/base/3_place.odb
   signoff run -j 4 signoff/corr_top.toml --early build/flow/corr_top/results/ihp-sg13g2/corr_top/base/1_2_yosys.v

The run reads both modes at the three corners. It checks the periods,
uncertainty, derates, budgets, drivers and loads, that nothing is left
unconstrained, and that every exception has a reason and matches a path. The
scan exceptions match paths only once the chains are stitched, after global
placement, and at the top only once the partition has a Liberty view.
