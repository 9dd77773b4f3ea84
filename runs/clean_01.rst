Clean 01: both levels from a clean checkout
===========================================

Both levels were built by ``make`` in a fresh clone whose ``build/`` linked to
an empty folder under ``/var/cache``, at 10 threads (``NUM_CORES`` in the
Makefile), stage by stage, and the stages that the flow does not time itself
logged their end in ``build/flow/stages.log``. Fixes found on the way were
committed and pulled into the clone before the stage that reads them, so each
stage ran at the commit named below. Only files that no earlier stage had
read changed in between, except where this record says otherwise.

Channel
-------

=================== ================= ========================================
Stage               Wall time         Commit and notes
=================== ================= ========================================
synthesis           11 s              f480d90
floorplan           7 s               f480d90
placement           70 s              f480d90
clock tree          33 s              f480d90
global route        2 min 34 s        f480d90
detailed route      26 min 53 s       f480d90; repair on the extracted wires,
                                      two antenna rounds (20, 2, 0 nets)
fill, report, GDS   1 min 40 s        154df2c
ECO, first          6 min             154df2c; one round, 16 slew and
                                      capacitance misses mended
views               48 s              154df2c; one corner a session, 209 pins
                                      with antenna values
ECO, second         20 min            0ccd356; the same ECO with 3% more
                                      capacitance at slow, three rounds
views, again        1 min             0ccd356
sign-off            13 min            0ccd356, ``make signoff-channel``
=================== ================= ========================================

The first ECO ended its stage checks clean (0 slew, capacitance, fanout and
antenna misses) with the flow's worst setup at +0.007 ns. Sign-off then
failed one item::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout8000/X 300.8 fF (at most 300)

Sign-off's extraction reads that load 0.3% above the ECO's own, scaled the
same way (1.12 at slow). The ECO now reads the slow corner with 3% more
capacitance (``ECO_CAP_MARGIN`` in the Makefile), and the channel's ECO ran
again from the routed database::

    round 0: Worst setup -0.167 ns, worst hold 0.032 ns, 21 slew and capacitance violations
    round 1: Worst setup 0.037 ns, worst hold 0.032 ns, 3 slew and capacitance violations
    round 2: Worst setup 0.059 ns, worst hold 0.031 ns, 1 slew and capacitance violations
    round 3: Worst setup 0.059 ns, worst hold 0.031 ns, 0 slew and capacitance violations
    Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets

``signoff run signoff/corr_channel.toml -j 10 --record``::

    SIGNOFF PASS corr_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    setup_slack_ns=0.17672 hold_slack_ns=0.030739 power_mw=63.286 die_area_um2=1.6572e+06

Against the hand-built layout (run channel_route_02, commit 965b841), setup
went from +0.062 to +0.177 ns and hold from +0.031 to +0.031 ns.

The top's stages through routing ran on the views of the first ECO, and its
ECO and sign-off read those of the second. The second ECO started again from
the routed database, so it replaced the first's changes; the two sets of
views were not compared, since the second overwrote the first. A clean
``make`` at the final commit builds the top on the second's views from the
start.

Top
---

=================== ================= ========================================
Stage               Wall time         Commit and notes
=================== ================= ========================================
synthesis           22 s              08e9fb8
floorplan           8 s               08e9fb8
placement           3 min 27 s        08e9fb8
clock tree          2 min 22 s        08e9fb8
global route        2 min 16 s        08e9fb8; no overflow
detailed route      41 min            ba512d9; 0 violations
fill, report        2 min 25 s        ba512d9
=================== ================= ========================================

The first detailed route (commit 08e9fb8) ended clean in 31 minutes, and the
flow's antenna round after it found 212 nets. Their 248 failing pins are
inputs of the top's own cells (51 ``sg13g2_buf_1``, 47 ``sg13g2_buf_2``, then
gates and scan flops, and 8 SRAM inputs), on Metal3 (235 pin-layer pairs) and
Metal4 (106), as ``check_antennas`` read them on the routed database of the
second attempt; no partition pin is among them. ``repair_antennas`` put in
509 diodes and moved 42 cells, and the router's rerun went from 19,887
violations to 63 in five iterations, then sat at 70% of its fifth, a
guide-tile iteration, with 45 violations and one worker in maze search, and
was stopped 20 minutes later. The route stage now leaves antennas to the ECO
(``SKIP_ANTENNA_REPAIR_POST_DRT``), and ran again from its global route.

The ECO's functional pass (commit 0ccd356) started at::

    round 0: Worst setup -3.367 ns, worst hold -0.702 ns, 506 slew and capacitance violations

Its first round changed 419, 175, 23 and 23 cells, rerouted 3,599 nets and
the 40 trunk nets (router clean), then placed 595 diodes on the 212 antenna
nets. The router's rerun went 19,614, 3,156, 2,555 and 98 violations and then
stopped at 80% of its fourth iteration, a guide-tile iteration, with one
worker in the rule checker's set-up as in ``runs/top_route_07.rst``, and was
stopped after 17 minutes of that worker's time.

The pass then ran again (commit 4f37281) with each router call stopped after
its first iterations and repeated until no violation was left
(``ROUTE_DRT_ITERATIONS = 3``). The first call on the same reroute went
19,006, 2,904, 2,466 and 126 violations (its last iteration ran as an
ordinary one), but the calls after it did not converge::

    [INFO FLW-0987] Router call 1 left 126 violations
    [INFO FLW-0987] Router call 2 left 179 violations
    [INFO FLW-0987] Router call 3 left 232 violations

The 232 were Metal2 shorts (147) and spacing misses (85) in a cluster of the
hub near (2,100, 375) um. The setting was taken out again (commit 7a15c92),
and the antenna rounds now place diodes at the failing pins only, since
both stops followed the largest diode rounds (21 and 595 diodes).

A third start still ran with the repeated calls: the flow's ``vars`` target
appends to an existing file, so the setting taken out of the configuration
stayed in ``vars.tcl``. Each recipe now removes the files first (commit
a156fc4), and the pass started again from the routed database at 03:53.

The fourth start (commit a156fc4, at 03:53) ran the full pass in 65 minutes
without a stop::

    round 0: Worst setup -3.367 ns, worst hold -0.702 ns, 506 slew and capacitance violations
             passes changed 419, 175, 23 and 23 cells; rerouted 3,603 nets and the 40 trunks
             antenna rounds: 215 nets (251 diodes), 27 nets (28), 3 nets (3); router clean each time
    round 1: Worst setup -0.477 ns, worst hold -0.282 ns, 31 slew and capacitance violations
             72 hold buffers; rerouted 785 nets and the trunks; antenna rounds: 15 nets, 1 net
    round 2: Worst setup -0.326 ns, worst hold -0.096 ns, 6 slew and capacitance violations
             (extra round: slew and capacitance only)
    round 3: Worst setup -0.343 ns, worst hold -0.090 ns, 3 slew and capacitance violations
             (extra round)
    round 4: Worst setup -0.343 ns, worst hold -0.094 ns, 3 slew and capacitance violations
    [INFO FLW-0976] Stage checks: 3 slew and capacitance misses, 0 fanout misses, 0 antenna nets
    [ERROR FLW-0977] The func pass ends with electrical or antenna misses

The stage check failed the pass, so ``5_route_func.odb`` was not written and
the shift pass did not start. The three misses are inputs of the hub's
accumulator memories (``A_BM[24]`` of ``g_macro[1]`` at 0.96 ns against its
0.60 ns limit, ``A_BM[31]`` at 0.74, ``A_DIN[13]`` of ``g_macro[0]`` at
0.61). ``A_BM[24]`` hangs at the end of a 1.9 mm net that an
``sg13g2_buf_16`` drives from x = 688 um to the memory at x = 2,609 um. The
repair put a buffer beside the driver each round, which leaves the long wire
in front of the pin. A memory input that misses its slew now gets a buffer
of its own beside the pin (``ROUTE_MACRO_INPUT_BUFFER``, commit b510e67), and
the extra rounds repair hold in the functional pass too (commit 75a330c), since
its -0.096 ns stayed.

Both ran once, as extra rounds on the failed pass's database in a work
folder of its own (``ECO_ROUNDS=0``, 8 threads). After the first, hold went
from -0.094 to +0.042 ns (17 hold buffers) and ``A_DIN[13]`` passed, but
``A_BM[24]`` grew from 0.96 to 1.47 ns and ``A_BM[31]`` from 0.74 to
1.29 ns. The second put another buffer beside each and left them at 1.10
and 0.89 ns (hold +0.044 ns), and the stage check failed the pass again. The buffer was
put 8 um below the memory, inside its 20 um keep-out, so the legalizer had
to move it, and where it went was not logged; the growth suggests a spot far
from the pin, which was not checked. It now goes 22 um out, as the buffers
behind the memories' outputs do, and the ECO logs each one. That version has
not run.

The worst setup that the flow's two-corner session prints (-0.343 ns) is of
the kind described in ``runs/top_route_05.rst``, a recovery path into the
``clk_smp`` reset synchronizer that sign-off read at +0.8 ns on the
hand-built top. It was not judged by sign-off here.

The functional pass, the shift pass and a first sign-off
---------------------------------------------------------

With the buffer 22 um out from the memory pin (commit b510e67 and later),
``make signoff`` resumed in the same folder at commit ba9441c and ran the
functional pass from the routed database in 85 minutes::

    round 0: Worst setup -3.367 ns, worst hold -0.702 ns, 506 slew and capacitance violations
    round 1: Worst setup -0.348 ns, worst hold -0.288 ns, 35 slew and capacitance violations
    round 2: Worst setup -0.308 ns, worst hold -0.021 ns, 3 slew and capacitance violations
    round 3: Worst setup -0.327 ns, worst hold 0.039 ns, 1 slew and capacitance violations
    round 4: Worst setup -0.326 ns, worst hold 0.040 ns, 0 slew and capacitance violations
    Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets

Four memory inputs got a buffer of their own 22 um out, and the antenna
rounds put in 263, 21, 1 and 6 diodes. The -0.326 ns is the recovery path
into the ``clk_smp`` reset synchronizer that the two-corner session reads;
with one corner loaded the same database reads +0.845 ns. The shift pass
(17 minutes) ended at a worst hold of +0.021 ns with its stage checks clean,
and left 17 register clock pins over the 0.16 ns clock slew that it aims
for. Fill and GDS took 3 minutes, and ``make signoff-top`` 20 minutes::

    SIGNOFF FAIL corr_top
    FAIL  clocks      slew at typical 328.79 ps against 150 (8 of 5,667 register clock pins)
    FAIL  antenna     passes, but a pending row still named it
    FAIL  electrical  passes, but a pending row still named it
    OPEN  mutants     25 of 30 under its pending row
    setup_slack_ns=0.585 hold_slack_ns=0.021 power_mw=285.9 cells=42,983
    die_area_um2=9.1135e+06 die_aspect=1.998

Every other check passed, DRC, LVS, routing, IR drop, gatesim and levels
among them. The eight slow clock pins were registers of the channel ports'
``clk_smp`` stage behind one slew buffer that the shift pass had put at the
middle of pins 1.5 mm apart; the slew repair now groups a net's pins by
place first (commit f8c9a2d), and the two rows that passed were taken off
the pending list.

The project's own checks on that database: floorplan and scan targets met,
reset check 22 passed, scan shift 4 passed (channel) and 13 passed (top),
crossing report 43 items and alignment report 22 items passed. The flat
timing check passed 30 items and failed 2:

* shift mode, fast corner: hold at three inputs of ``u_channel0``, worst
  -0.018 ns (``reg_wdata[21]`` to ``code_data[21]``), where the channel's
  fast view read the path 0.056 ns better than flat timing. The shift pass
  now repairs hold at the partitions' clock pins against 0.12 ns of
  uncertainty (commit cc6f9e9).
* slow corner: ``clk_smp`` spread 0.714 ns against 0.7 (``clk_half``
  0.686 ns). A scratch shift pass with the grouped slew buffers on the same
  functional database cleared the clock slew (no pin over 0.16 ns) but read
  the ``clk_smp`` spread at 0.730 ns on the ECO's extraction, the latest
  pins behind the slew buffers (``port0`` sample registers and
  ``adc_capture.sample_valid``, 3.68 ns) and the earliest the ADC capture
  registers on the plain leaves (2.95 ns).

The machine running this folder was replaced while the next shift pass
ran, and the folder was lost with it; run clean_02 rebuilt both levels
from a clean checkout.

Where it ended
--------------

The run left no database: its folder was lost with the machine before the
second shift pass finished. The figures above come from the logs and
sign-off output read while it ran. Run clean_02 (``runs/clean_02.rst``)
starts again from a clean checkout.
