Release 11b: the top's closing ECO again on release_11's routed top
===================================================================

Run release_11b runs the top's closing ECO, the partition antenna stage and
the partition hold stage again on the routed top of run release_11
(``runs/release_11.rst``), in that run's folder, at 10 threads, then the
top's sign-off and release runs, the project's checks and the hand-off on
the result. The channel is release_11's and was not built again. Every
stage before the ECO (synthesis to the routed top, ``base/6_final.odb``)
is release_11's, on the RTL of 17afe17.

Cause of release_11's flat setup miss
-------------------------------------

In release_11 the project's flat timing check read ``func`` setup
-0.046 ns at slow into ``u_channel0`` (``u_capture.samples_left[1]``)
from ``u_channel_port0.smp_valid``, a ``clk_smp`` to ``clk_core`` path,
and the functional pass's alignment printed::

    [INFO FLW-0948] clk_smp registers u_channel_port* at 3.843 ns and partition registers at 3.338 ns (slow, measured alone) after 0 delay cells added and 0 removed at clk_smp_root_buffer

The clock tree stage had put one delay cell, ``clk_smp_delay_0``, in front
of the ``clk_smp`` root buffer from the placement's estimate::

    [INFO FLW-0970] clk_smp registers at 3.328 ns (slow) after 1 delay cells at its root

That estimate left the ports' registers 0.213 ns after the partitions'.
The routed tree came out later, 0.505 ns after them, and the ECO's
alignment could take out only the delay cells that it had put in itself
(``eco_align_*``), so it left the tree as it was. Since a2fe51b and
2830efd the alignment takes out any delay cell in front of the root
buffer, the clock tree stage's too, freeing it from do-not-touch first
(the first try, at a2fe51b, stopped on ``ODB-0362 Attempt to destroy
dont_touch instance clk_smp_delay_0``).

Stages
------

=========================== =========== ==================================================
Stage                       Wall time   Notes
=========================== =========== ==================================================
ECO, functional             50 min      2830efd, 14:59 to 15:49
ECO, budget and shift       1 h 18 min  ended on FLW-0977 (below)
electrical session          6 and 7 min by hand, the first at 2830efd's script, the second
                                        at 4e9444d's
functional check            1 min       by hand, as the recipe runs it
partition antenna stage     26 min      4e9444d, ended on FLW-0993 (below)
partition antenna stage     7 min       ``make`` at d853afb, 18:02 to 18:09
partition hold stage        8 min       d853afb, ended on FLW-1005 (below)
partition hold stage, GDS   13 min      ``make`` at 6534ee3, 18:20 to 18:33
top sign-off                30 min      ``-j 5``, beside the next two
top release run             32 min      ``-j 5``
project's checks            55 min      5 jobs, 18:33 to 19:28, then the hand-off
=========================== =========== ==================================================

Functional pass
---------------

The first round's alignment took out the clock tree stage's cell, and the
setup that the electrical repair had left at -0.689 ns came back to
+0.037 ns after the hold cells' recovery::

    [INFO FLW-0962] Pass 4 changed 25 cells, worst setup slack -0.689 ns
    [INFO FLW-0948] clk_smp registers u_channel_port* at 3.196 ns and partition registers at 3.338 ns (slow, measured alone) after 0 delay cells added and 1 removed at clk_smp_root_buffer
    [INFO FLW-0957] Removed 4 hold delay cells from failing setup paths, worst setup slack 0.037 ns

The second round's alignment left the tree alone (``at 3.292 ns and
partition registers at 3.362 ns ... 0 added and 0 removed``). The pass
ended on ``Worst setup 0.107 ns, worst hold -0.094 ns, 0 slew and
capacitance violations``. That hold figure is the removal check at
``u_reset_generator.u_smp_reset.stage2/RESET_B`` with both corners loaded,
where the divided clock takes the fast corner's latency at the slow corner
too (the same effect gave release_11's -0.498 ns on the recovery check
there). Sessions with one corner each on the pass's result read removal
+3.53 ns (slow) and +1.54 ns (fast), and recovery +1.59 ns (slow) and
+4.26 ns (fast), at ``u_reset_generator.u_smp_reset.stage1/RESET_B``
from ``u_reset_generator.u_core_reset.stage2``.

Shift pass
----------

The shift pass held the ``clk_smp`` spread at 0.439 ns and ended on::

    [INFO FLW-0971] Worst setup 0.264 ns, worst hold -0.013 ns, 4 slew and capacitance violations
    [INFO FLW-0976] Stage checks: 4 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit
    [ERROR FLW-0977] The shift pass ends with electrical, antenna or clock slew misses

Its last reroute left ``u_hub.u_engine.nco_carrier[79]`` and ``[92]`` over
their capacitance limit (0.33 and 0.30 pF against 0.30 with the ECO's
margin) and the net from ``_49433_``, an ``sg13g2_o21ai_1``, to the
repair buffer ``wire18411`` at a slew of 2.61 ns against 2.51. The pass
had written its database before its stage checks. The electrical session
that follows the partition hold stage (``electrical_upsize.tcl``) was run
on it by hand with the recipe's settings. It upsized both registers and
then failed, as it must, on the slew that it could not mend, since the
gate has no larger size::

    [INFO FLW-1011] Upsized u_hub.u_engine.nco_carrier[79]$_DFFE_PN0P_ to sg13g2_sdfrbpq_2 for u_hub.u_engine.nco_carrier[79]$_DFFE_PN0P_/Q
    [INFO FLW-1011] Upsized u_hub.u_engine.nco_carrier[92]$_DFFE_PN0P_ to sg13g2_sdfrbpq_2 for u_hub.u_engine.nco_carrier[92]$_DFFE_PN0P_/Q
    [INFO FLW-1012] Stage checks: 2 cells upsized, 2 slew and capacitance violations, 0 routing violations
    [ERROR FLW-1013] Slew, capacitance or routing violations remain after upsizing

Since 4e9444d the session puts a buffer beside such a driver, and the
shift recipe runs the session after the pass, whose stage check then
leaves slew and capacitance to it (``ECO_ELECTRICAL_AFTER``, FLW-1014).
The session at 4e9444d, on the first session's result, printed::

    [INFO FLW-1015] Buffered _49433_/Y, which has no larger size, by sg13g2_buf_4
    [INFO FLW-1012] Stage checks: 1 cells upsized or buffered, 0 slew and capacitance violations, 0 routing violations

The functional check on that result, run by hand as the recipe runs it,
read::

    [INFO FLW-0996] Functional setup: worst 0.465 ns at u_hub.context_end_sample[31]$_DFFE_PP_/D
    [INFO FLW-0996] Functional hold: worst 0.028 ns at u_channel_port0.smp_q[0]$_DFF_PN0_/SCD

Its database was copied to ``5_route_shift.odb`` and ``make`` went on from
there. A chain from an empty folder runs one electrical session on the
pass's result, which would upsize and buffer in one go, so its layout
can differ from this run's in those three nets' routes.

Partition antenna stage
-----------------------

The stage at 4e9444d put 239 diodes beside the gates that partition
outputs drive and then stopped on its own hold check, which read the
functional hold with both corners loaded::

    [INFO FLW-0994] Round 0: functional hold -0.000 ns at u_hub.lag_q[21]$_DFF_P_/D
    [INFO FLW-0994] Round 3: functional hold -0.009 ns at u_hub.lag_q[21]$_DFF_P_/D
    [ERROR FLW-0993] The partition antenna stage ends with 0 antenna nets and functional hold -0.009 ns

Its hold rounds 2 and 3 changed nothing. Sessions with one corner each on
the stage's database and parasitics read that path, from
``u_channel3/dump_lag[0]`` through ``hold19858`` into the ``clk_half``
register, at +0.67 ns (fast) and +1.77 ns (slow), and the worst hold of
every clock group at +0.04 ns (fast). Since d853afb the ECO's functional
checks (the antenna stage's rounds and ``check_func.tcl``) time each
corner in a session of its own (``corner_worst``), as the alignment
already measured the slow corner alone. The stage ran again by ``make``
at d853afb from the shift pass's result::

    [INFO FLW-0994] Round 0: functional hold 0.029 ns at u_channel_port0.smp_q[0]$_DFF_PN0_/SCD (fast)
    [INFO FLW-0992] Stage checks: 239 diodes placed, 0 antenna nets, 0 routing violations, functional hold 0.029 ns

Partition hold stage
--------------------

The stage at d853afb found two partition inputs under its 0.07 ns margin
of shift hold at the fast corner, one of them behind the register that the
electrical session had upsized::

    [INFO FLW-1001] Before: shift hold -0.081 ns at u_channel2/nco_carrier[28]
    [INFO FLW-1001] Before: shift hold 0.070 ns at u_channel2/nco_carrier[22]
    [INFO FLW-1003] Delay cell eco_hold_1 on the branch of u_channel2/nco_carrier[28], beside u_hub.u_engine.nco_carrier\[92\]$_DFFE_PN0P_
    [INFO FLW-1004] Stage checks: 2 delay cells, 0 partition pins under 0 ns, 1 antenna nets, 0 routing violations
    [ERROR FLW-1005] The partition hold stage leaves 0 pins under 0 ns, 1 antenna nets and 0 routing violations

``check_antennas`` read a cumulative ratio of 1,190 against 200 on
``eco_hold_net_1``, the new net from the delay cell's output along the
long wire to the partition pin, and the stage had no antenna repair after
its reroute. Since 6534ee3 the stage routes its changed nets with the ECO's
antenna rounds (``reroute_changed``), which put a diode beside each gate of
a failing net, as the ECO's passes do.

The hold stage at 6534ee3 put the same two delay cells and then a diode
on the failing net, and its electrical and functional sessions passed::

    [INFO FLW-0985] Placed 1 antenna diodes on 1 nets
    [INFO FLW-1004] Stage checks: 2 delay cells, 0 partition pins under 0 ns, 0 antenna nets, 0 routing violations
    [INFO FLW-1012] Stage checks: 0 cells upsized or buffered, 0 slew and capacitance violations, 0 routing violations
    [INFO FLW-0996] Functional setup: worst 0.465 ns at u_hub.context_end_sample[31]$_DFFE_PP_/D (slow)
    [INFO FLW-0996] Functional hold: worst 0.028 ns at u_channel_port0.smp_q[0]$_DFF_PN0_/SCD (fast)

Sign-off
--------

The top's sign-off (``signoff run signoff/corr_top.toml -j 5 --record``,
by ``make`` at 6534ee3)::

    PASS  slack        39 of 39 items passed, 500 s
    PASS  electrical   19 of 19 items passed, 498 s
    OPEN  mutants      1 of 2 items passed, 1759 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    figures: ... cell_area_um2=7.6422e+05 wire_length_um=4.5811e+06 power_mw=289.89 period_ns=7.1428 setup_slack_ns=0.18226 hold_slack_ns=0.028187 ...
    SIGNOFF OPEN corr_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Clock slew 98.8 ps at typical, IR drop 1.68 mV (VSS, 0.140%; VDD 1.54 mV),
coverage 98.9% of lines and 98.3% of branches, control mutants 16 of 20,
survivors 2, 11, 18, 29 and 32 as in release_11. The release run (``-j 5
--release``, its ``levels`` check reading release_11's channel release
run) said ``SIGNOFF FAIL corr_top (not signed off): 30 passed; failed:
mutants``, with the same 25 of 30: a pending row holds nothing at a
release.

Project's checks
----------------

``make checks`` (5 jobs) on release_11's channel and this top, with
sign-off's extraction of this run:

============================== ===================================================
Check                          Outcome
============================== ===================================================
floorplan, channel and top     0 failures each
reset check                    22 passed, 0 failed
scan shift, channel and top    4 and 13 passed, 0 failed
flat timing                    32 passed, 0 failed: ``func`` setup +0.177 ns (slow),
                               hold +0.028 ns (fast); ``shift`` hold +0.027 ns
                               (fast)
crossing report                43 passed, 0 failed; ``clk_smp`` to ``clk_core``
                               setup +0.501 ns (slow), where release_11 read -0.046
alignment report               22 passed, 0 failed; ``clk_smp`` -0.394 ns (slow),
                               -0.435 ns (fast)
strict antenna check           32 passed, 4 failed: the channel's memory ``A_CLK``
                               at 225.4, in both layouts; the top's own gates at
                               most 200.9
============================== ===================================================

``make handoff-files CHANNEL_RUN=release_11 TOP_RUN=release_11b`` then
wrote and checked both levels' views from the same databases: 35 of 35
checks on the channel and 43 of 43 on the top, ``adc_clk`` through the
view within 0.040 ns of the database (slow, fall), every port's slack
under the standalone constraints within 0.1 ps of the project's.

Against release_11
------------------

============================== ================================ ===============
Figure                         release_11                       release_11b
============================== ================================ ===============
top setup (ns)                 +0.025                           +0.182
top hold (ns)                  +0.032                           +0.028
top power (mW)                 289.9                            289.9
top cell area (um2)            762,730                          764,220
clock slew (ps)                95.7                             98.8
flat timing                    29 of 32, before the hold stage  32 of 32
crossing report                41 of 43                         43 of 43
``clk_smp`` alignment, slow    +0.604 ns                        -0.394 ns
============================== ================================ ===============

What the run does not show
--------------------------

* The run is a resumed one: the top's ECO onward on release_11's routed
  top, in that run's folder, with three stages run again after a fix and
  two sessions of the shift recipe run by hand (above). No chain from an
  empty folder has run the flow of 6534ee3.
* The top is not signed off: its mutants stay open under the ``tool:``
  row.
* The strict antenna check fails on the channel's memory clock input
  (225.4), as in release_10 and release_11; the mend needs the channel's
  own flow changed and both levels built again.
* ``corner_worst`` (the per-corner stage check) was not seen failing on a
  bad input in this run; the stages' both-corner checks that it replaces
  were.
