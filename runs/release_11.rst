Release 11: both levels again on the mended RTL
===============================================

Run release_11 builds both levels from an empty folder on the RTL of
17afe17, which mends four faults of the top: the retracker at the last lag,
the ``clk_fab`` side's view of ``rst_n``, merged ``LOOP_LOAD`` writes and
the output order of replacing waveform packets. It ran ``make release`` at
10 flow threads (``NUM_CORES``) in a fresh clone whose ``build/`` links to
an empty folder under ``/var/cache``, on a new build machine. The channel
was started at c1881a5, whose channel inputs the later commits leave
unchanged; the chain went on at dc4a631 from the channel's views, and the
clone was brought to 6246abb during the top's ECO, a commit that changes
only the testbench and documents. The partition hold stage was then added
(c712af5) and run on the chain's databases, and the top's sign-off run
again on its result.

The faults and their tests
--------------------------

Each test below failed on c1881a5 and passes on 17afe17
(``signoff run signoff/corr_top.toml --only lock,design,bench,coverage``,
bench 12 of 17 items on c1881a5, 17 of 17 on the mend).

============== =================================================================== ====================================================
Test           Failure on c1881a5                                                  Mend
============== =================================================================== ====================================================
``last_lag``   word 98 is ``205f0000``, expected ``805f1747``: edge, Lp 95, pos 0     the retracker decides a peak at lag 0 in PREPARE,
               against found, Lp 95, pos 5,959, and the DLL did not update          once the peak register has taken the last sum
``core_reset`` ``cfg_ready`` and ``wav_valid`` high at a ``clk_fab`` edge 14.27 ns   either reset clears the ``clk_fab`` side's view of
and the reset  after ``rst_n`` fell (20.05 ns), 19.00 ns (20 ns) and 49.00 ns        the core, ``cfg_ready`` and ``wav_valid`` as it
check          (50 ns); case c alone: a status packet without a status request     asserts, through a reset synchronizer on ``clk_fab``
``loop_loads`` channel 3's load packet carries the aids of ``LOOP_LOAD`` 4 of the 4  a ``LOOP_LOAD`` that arrives while one of its
               waiting, with lost clear                                             channel waits marks the answering packet lost
``packet_order`` channel 2's run ending at sample 40,387 left after channel 0's     the packetizer takes the chosen packet only while
               run ending at sample 40,913                                          it is still the oldest
============== =================================================================== ====================================================

The first version of the ``clk_fab`` mend cleared those registers with
``half_rst_n``, a ``clk_half`` register whose release met ``clk_fab``
flops with no synchronizer. It passed the bench, and was replaced before
any layout by a reset synchronizer of its own (``u_fab_core_reset``), so
that every reset is released in the domain it reaches. The crossings check
on the clock tree database of this chain passed 7 of 7.

The first mutant check on the mend (``-j 4``) read 24 of 30: mutant 5,
``load_merged[0]`` stuck at 0, survived, since only channel 3 got merged
loads. ``loop_loads`` now rotates the stopped channel over all four, fails
on that mutant ("channel 0: load packet carries the aiding words of
LOOP_LOAD 2 of the 2 waiting, with lost clear"), and the check read 25 of
30 again, with survivors 2, 11, 18, 29 and 32.

``packet_order`` depends on a replacement landing in the one idle cycle of
the packetizer, which the ports cannot aim at. On c1881a5 it failed in
about 75% of 24 trial runs over seeds and ready rates; it fails with the
committed seed, but a timing change elsewhere could hide the fault again.

Stages
------

=========================== ========== ==============================================
Stage                       Wall time  Notes
=========================== ========== ==============================================
channel, to views           58 min     04:03 to 05:01
channel sign-off            16 min     beside the top's flow, ``-j 4``; SIGNOFF PASS
channel release run         15 min     ``-j 4``; SIGNOFF PASS
top, to GDS                 44 min     detailed route 34 min, 0 violations
ECO, functional             about 1 h  setup figure read with both corners, below
ECO, shift                  46 min     hold -0.163 ns left at ``u_channel3/smp_valid``
partition antenna stage     5 min      214 diodes, functional hold +0.003 ns
top GDS (``eco``)           2 min      the top's flow ended at 07:52, 2 h 51 min in
top sign-off, release run   48 min     ``-j 4`` each, beside the checks
=========================== ========== ==============================================

The machine is faster than release_10's: the same channel took 58 min
again, but the top's detailed route took 34 min against 1 h 18 min.

Channel
-------

The channel's sign-off said ``SIGNOFF PASS corr_channel: 29 passed`` and
its release run ``SIGNOFF PASS corr_channel: 30 passed``: setup
+0.177 ns, hold +0.031 ns, 64.34 mW, IR drop 1.26 mV (0.105%), mutants 28
of 30 and 14 of 20 in control with the same survivors as release_10. The
channel's RTL and flow are those of release_10, but the new machine gave
another layout: setup +0.177 ns against +0.193, cell area 737,640 um2
against 737,730.

Top
---

The functional pass printed ``Worst setup -0.498 ns, worst hold 0.014 ns,
0 slew and capacitance violations``. That figure is the recovery of
``u_reset_generator.u_smp_reset`` with both corners loaded; a session with
the slow corner alone read +0.95 ns there, and the functional check, which
leaves the reset pins out, read setup +0.296 ns and hold +0.021 ns after
the shift pass. The pass's alignment step left the ``clk_smp`` port
registers 0.505 ns after the partitions' registers (``at 3.843 ns and
partition registers at 3.338 ns ... after 0 delay cells added and 0
removed``), outside its 0.3 ns window, where release_10 had 0.195 ns.

The shift pass could not bring ``u_channel3/smp_valid`` above -0.163 ns
with its partition uncertainty, and its stage checks do not judge hold.
The top's first sign-off read it: ``SIGNOFF FAIL corr_top (not signed
off): 28 passed; failed: slack; open: mutants``, with ``hold/shift/fast
-0.10517 ns, u_channel_port3.smp_valid$_DFF_PN0_/Q to u_channel3/smp_valid``
and setup +0.024 ns, power 289.9 mW, IR drop 1.68 mV, clock slew 95.7 ps
at typical, mutants 25 of 30 and 16 of 20 in control. The release run
failed on the same two checks.

The partition hold stage
------------------------

The new stage after the partition antenna stage (``make top-eco``,
``5_route_hold.odb``) times the shift constraints at the fast corner alone,
as sign-off does. On this chain's databases it read the same figure as
sign-off::

    [INFO FLW-1001] Before: shift hold -0.105 ns at u_channel3/smp_valid
    [INFO FLW-1003] Delay cell eco_hold_1 on the branch of u_channel3/smp_valid, beside u_channel_port3.smp_valid$_DFF_PN0_
    [INFO FLW-1004] Stage checks: 1 delay cells, 0 partition pins under 0 ns, 0 antenna nets, 0 routing violations

Paths from the block's ports are left out, since sign-off times them
against the tester's scan window. A first try that kept them put delay
cells on eight ``scan_in`` branches at -0.8 to -1.2 ns of SDC hold, which
sign-off passes, and the placer could not legalize them. With
``sg13g2_dlygate4sd3_1`` the functional check after the stage read setup
-0.072 ns at ``u_channel3/smp_valid`` with both corners loaded, so the
stage uses ``sg13g2_dlygate4sd1_1``. Sign-off on that result passed
``slack`` (39 of 39) and failed ``electrical`` on one pin, the output of
``u_hub.u_engine.nco_carrier[88]`` at 306.4 fF against 300, which the
stage's reroute had lengthened. A second session in the stage now upsizes
such drivers with both corners and the ECO's capacitance margin::

    [INFO FLW-1011] Upsized u_hub.u_engine.nco_carrier[88]$_DFFE_PN0P_ to sg13g2_sdfrbpq_2 for u_hub.u_engine.nco_carrier[88]$_DFFE_PN0P_/Q
    [INFO FLW-1012] Stage checks: 1 cells upsized, 0 slew and capacitance violations, 0 routing violations
    [INFO FLW-0996] Functional setup: worst 0.162 ns at u_hub.q_q[19]$_DFF_P_/D
    [INFO FLW-0996] Functional hold: worst 0.012 ns at u_hub.q_q[101]$_DFF_P_/D

The stage ran by ``make`` in the chain's folder at cac535a, at 10 threads,
on the chain's ``5_route_antenna.odb``.

The top's sign-off on the stage's result (``-j 14 --record``)::

    PASS  slack        39 of 39 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    figures: ... cell_area_um2=7.6273e+05 wire_length_um=4.5746e+06 power_mw=289.86 period_ns=7.1428 setup_slack_ns=0.024584 hold_slack_ns=0.032436 ...
    SIGNOFF OPEN corr_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Clock slew 95.7 ps at typical, IR drop 1.68 mV (VSS, 0.140%), coverage
98.9% of lines and 98.3% of branches, control mutants 16 of 20.

Against release_10
------------------

========================== ============ ==============================
Figure                     release_10   release_11
========================== ============ ==============================
channel setup (ns)         +0.193       +0.177
channel hold (ns)          +0.032       +0.031
top synthesized cells      42,983       43,453
top setup (ns)             +0.513       +0.025
top hold (ns)              +0.053       +0.032 (after the hold stage)
top power (mW)             290.2        289.9
top mutants                25 of 30     25 of 30
flat timing                32 passed    29 passed, 3 failed
========================== ============ ==============================

What the run does not show
--------------------------

* The project's checks and the hand-off ran on the chain's databases,
  before the partition hold stage. They failed on the flat setup miss
  (-0.046 ns at ``u_channel0/u_capture.samples_left[1]``, from
  ``u_channel_port0.smp_valid``), on the shift hold miss that the stage
  then mended (-0.092 ns flat), and on the channel's memory clock input
  under the strict antenna deck (225.4). They were not run again on the
  stage's result, nor was the top's release run.
* The flat setup miss follows from the ``clk_smp`` port registers lying
  0.505 ns after the partitions' registers; the functional pass's
  alignment neither added nor removed a delay cell. Its cause is not
  found, and it is open.
* The top is not signed off: its mutants stay open under the ``tool:``
  row.
* The channel's layout differs from release_10's on this machine at the
  same thread count.
