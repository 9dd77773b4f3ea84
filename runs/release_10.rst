Release 10: the release 1.0 chain from an empty folder
======================================================

Run release_10 is the release 1.0 chain: one ``make release`` at 10 flow
threads (``NUM_CORES``) in a fresh clone whose ``build/`` links to an empty
folder under ``/var/cache``, with the lock beside the clone as in the
project's usual checkout, started at 05:54 UTC and left to run without a
stop. It builds the channel to GDS, its ECO and views, then the top to GDS
and through its closing ECO while the channel's sign-off and release runs
go beside it, and ends with the top's sign-off, the top's release run, the
project's checks and the hand-off side by side. It ended at 11:21 UTC, 5 h 26 min
after its start.

The chain started at 8da4bb9. At 06:40, while the channel's ECO was still
routing, the clone was brought forward to e86aaab, which gives the channel
its own bench. That commit changes only ``tests/corr_channel_tb.sv``,
``designs/corr_channel.json``, ``signoff/corr_channel.toml``,
``signoff/pending``, ``doc/interface.rst`` and ``doc/spec.rst``, none of
which a flow stage reads (``git diff --stat 8da4bb9 e86aaab``), so every
stage from the channel's views on ran at e86aaab and every stage before
them read the files of e86aaab. ``build/flow/stages.log`` names e86aaab on
every line.

Stages
------

=========================== ========== ==============================================
Stage                       Wall time  Notes
=========================== ========== ==============================================
channel, to GDS             58 min     detailed route 28 min; ECO lines as clean_05's
channel views               1 min      one corner a session
channel sign-off            16 min     beside the top's flow, ``-j 4``; SIGNOFF PASS
channel release run         16 min     beside the top's flow, ``-j 4``; SIGNOFF PASS
top, to global route        9 min      placement, clock tree, global route
top detailed route          1 h 18 min 0 violations (1 h 4 min in clean_05)
top GDS                     2 min
ECO, functional             56 min     the lines of clean_05
functional budget           1 min      676 endpoints within 3 ns
ECO, shift                  1 h 27 min four rounds, hold +0.053 ns; one guide-tile router
                                       iteration stood on one worker for about 40 min
functional check            1 min      setup +0.315 ns, hold +0.027 ns
top GDS (``eco``)           2 min      the top's flow ended at 10:51, 4 h 57 min in
top sign-off                30 min       ``-j 4``, beside the next two
top release run             30 min       ``-j 4``
project's checks            13 min       4 jobs
hand-off                    5 min       after the checks
=========================== ========== ==============================================

The sign-off lines of ``build/flow/stages.log`` print ``threads=10``,
which is ``NUM_CORES``. The runs themselves took ``-j 4``
(``RELEASE_JOBS``), as their command lines show. Since this run the
sign-off and check lines print the cores that they were given.

Channel
-------

The channel's ECO printed the lines of clean_04 and clean_05::

    [INFO FLW-0971] Worst setup -0.149 ns, worst hold 0.028 ns, 22 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.073 ns, worst hold 0.032 ns, 0 slew and capacitance violations
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

Its sign-off (``signoff run signoff/corr_channel.toml -j 4 --record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 976 s
    figures: bench_cycles_per_sample=4 bench_drain_cycles=207 bench_dump_cycles=197 ... power_mw=64.344 period_ns=7.1428 setup_slack_ns=0.19266 hold_slack_ns=0.031983 ...
    SIGNOFF PASS corr_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and its release run (``--release -j 4 --out build/signoff/corr_channel_release``)::

    PASS  coverage     3 of 3 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 934 s
    SIGNOFF PASS corr_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``lock`` check passed in both, as the clone finds the lock beside it.

The channel's bench is now the partition testbench alone (ten runs, 2 s of
simulation). At the release it caught 28 of 30 over all modules (one more
set aside by rule) and 14 of 20 in control (four more proved equivalent,
each proof in under 0.2 s), against 26 and 14, and covered 354 of 354
lines and 175 of 175 branches. The control count is at its bar, with no
room. Its six survivors, and the two of the all-modules draw, change
nothing that an input within the specification's port timing can show
(Interface, "Phase and port timing"):

======= ======= ============================================= ==============================================================
Mutant  Draw    Change                                        Why no input within the specification shows it
======= ======= ============================================= ==============================================================
15      all     ``running`` stuck at 1 in the bank swap       ``running`` changes only at the end of an odd cycle, and
                                                              ``write_valid`` already carries it
25      all     ``read_current`` inverted in ``read_next``    the extra code memory reads return the word that the prefetch
                                                              reads, since the memory is never written while the channel runs
91      control ``capture_last`` inverted                     it toggles while holding, an even number of times between loads
100     control ``next_arrival[1]`` stuck at 1                ``next_word`` copies the memory's held output, the last
                                                              prefetch, before any word change reads it
104     control ``drain_first`` stuck at 0 in a read enable   the first window's extra reads are masked by ``add_first``
107     control NCO words load in the odd cycle too           ``nco_*`` hold for two cycles, so the second load writes the
                                                              same words
108     control ``dump_i`` and ``dump_q`` load in the odd     ``arrival[1]`` is high only in even cycles
                cycle too
112     control ``flush_first`` loads in every cycle          its input changes only at phase 0 and is read only at phase 1
======= ======= ============================================= ==============================================================

The partition's port-timing assertions fail any run whose inputs change
in the other cycle of a ``clk_half`` period, so no run of the bench can
show 107 or its like. Inputs whose valid is low carry random data in every
run, as the same section allows.

The channel's power is now that of its own workload run, 64.344 mW
against 63.287 mW from the top's workload around ``u_channel0`` in
clean_05, and its IR drop 1.26 mV (0.105%, VDD) against 1.24 mV. Setup,
hold, area and wire length are clean_05's.

Top
---

The top's placement, clock tree, global route, detailed route and
``6_final`` databases are clean_05's files, byte for byte (``md5sum``).
Detailed routing ended with 0 violations after 1 h 18 min (1 h 4 min in
clean_05): its sixth and seventh guide-tile iterations ran on one worker
for 18 min 44 s and 17 min 34 s, against 13 min 12 s and 14 min 29 s,
with the same violation counts.

The functional pass of the ECO printed clean_05's lines::

    [INFO FLW-0971] Worst setup -1.673 ns, worst hold -1.142 ns, 343 slew and capacitance violations
    [INFO FLW-0948] clk_smp registers u_channel_port* at 3.562 ns and partition registers at 3.367 ns (slow, measured alone) after 2 delay cells added and 0 removed at clk_smp_root_buffer
    [INFO FLW-0971] Worst setup -0.170 ns, worst hold -0.072 ns, 56 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.177 ns, worst hold -0.024 ns, 12 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.111 ns, worst hold 0.027 ns, 0 slew and capacitance violations
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

and the budget session wrote 676 endpoints within 3 ns of functional
setup, as in clean_05. The shift pass printed clean_05's lines::

    [INFO FLW-0981] Setup of 672 endpoints held to their functional slack less 0.2 ns
    [INFO FLW-0971] Worst setup 0.060 ns, worst hold -0.547 ns, 0 slew and capacitance violations
    [INFO FLW-0971] Worst setup -0.160 ns, worst hold -0.063 ns, 8 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.154 ns, worst hold -0.094 ns, 0 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.154 ns, worst hold -0.068 ns, 0 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.154 ns, worst hold 0.053 ns, 0 slew and capacitance violations
    [INFO FLW-0990] Clock below u_clock_generator.u_smp_mux.u_cell/X: 80 registers, spread 0.614 ns at slow
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

and the functional check after it::

    [INFO FLW-0996] Functional setup: worst 0.315 ns at u_hub.q_q[21]$_DFF_P_/D
    [INFO FLW-0996] Functional hold: worst 0.027 ns at u_hub.lag_q[25]$_DFF_P_/D

The functional pass's result and the final top database are clean_05's
files, byte for byte (``md5sum``), so the top's sign-off below judges the
same database as clean_05's, with this chain's channel.

The top's sign-off (``-j 4 --record``) said ``SIGNOFF OPEN corr_top (not
signed off): 29 passed; open: mutants`` (25 of 30, survivors 2, 11, 18, 29
and 32), and its release run ``SIGNOFF FAIL corr_top (not signed off): 30
passed; failed: mutants``, with ``levels`` reading the channel's release.
Both gave setup +0.513 ns, hold +0.053 ns and power 290.2 mW, the figures
of top_release_01 below. ``make checks`` passed (floorplan 0 failures,
reset 22, scan shift 4 and 13, flat timing 32, crossings 43, alignment
22), and the hand-off 35 of 35 and 43 of 43. ``make release`` then exited
non-zero on the top's verdicts, as it must while the top is not signed
off.

The top's release run on clean_05's database
--------------------------------------------

Run top_release_01 ran the top's release bars at e86aaab on a scratch copy
of clean_05's final top database, the file that runs clean_04b and
clean_05 both built, with release_10's channel (its GDS, views, sign-off
and release reports), beside the chain at 5 cores from 09:42 to 10:09::

    signoff run signoff/corr_top.toml --release -j 5 --out build/signoff/corr_top_release \
      -D channel_report=build/signoff/corr_channel_release/report.json

    FAIL  mutants      1 of 2 items passed, 1500 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside); ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=7.6755e+05 wire_length_um=4.5317e+06 power_mw=290.2 period_ns=7.1428 setup_slack_ns=0.51288 hold_slack_ns=0.052784 ...
    SIGNOFF FAIL corr_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

``levels`` read ``build/signoff/corr_channel_release/report.json says
PASS``, the channel's release run. The mutants read 25 of 30 with
survivors 2, 11, 18, 29 and 32, and 16 of 20 in control, as in clean_05;
at a release the pending row holds nothing, so the check fails on it. The
other figures are clean_05's but for those that the channel's power moves:
power 290.2 mW against 285.97 mW (each channel counted at its own run's
64.34 mW), and IR drop 1.68 mV on VSS (0.140%) and 1.54 mV on VDD against
1.65 and 1.52 mV. Clock slew stayed 101.33 ps at typical, the worst
electrical slew 2.424 ns against 2.507 at slow. ``record`` compared every
figure with ``runs/signoff.csv`` within its tolerance (power 290.2 against
285.97, within 5.72).

Against clean_05
----------------

========================== ========== ===============================
Figure                     clean_05   release_10 and top_release_01
========================== ========== ===============================
channel setup (ns)         +0.193     +0.193
channel hold (ns)          +0.032     +0.032
channel power (mW)         63.3       64.3 (own workload)
channel control mutants    12 of 20   14 of 20 (own bench, release)
top setup (ns)             +0.513     +0.513
top hold (ns, fast)        +0.053     +0.053
top power (mW)             286.0      290.2
top IR drop (mV)           1.65       1.68
top mutants                25 of 30   25 of 30
========================== ========== ===============================

The clean_05 control count is that of the channel's release run on
clean_02's build with the top's testbench as the channel's bench
(``runs/clean_02.rst``); clean_05 itself ran no release.

What the run does not show
--------------------------

* The documents were brought to this run after it ended: ``doc/reports/``
  holds the crossing and alignment reports as this chain wrote them, and
  ``doc/integration.rst``, ``doc/checks.rst`` and ``doc/design_review.rst``
  cite it. Every line of its checks and hand-off output that carries a
  figure or a verdict equals clean_05's checks and clean_04b's hand-off,
  but for the paths of the folders and the table widths that follow them
  (``diff`` of the two outputs).
* The top is not signed off: its mutants stay open under the ``tool:``
  row, and its release run fails on them.
* The channel's control mutants are at their bar (14 of 20), with no room.
* No antenna check stricter than sign-off's ran on this run's layouts. Run
  antenna_01 later read this top's GDS with the kit's deck made strict about
  the layer at which a diffusion joins a net, and found four inputs of
  delay cells behind partition outputs at 244.4 to 2,071.1 against 200, and
  one memory clock input in the channel at 225.4 (``runs/antenna_01.rst``).
* top_release_01 ran on a copy of clean_05's final top database, not on
  this chain's. The chain's own release run judged the chain's database,
  which ``md5sum`` shows to be the same file, and gave the same verdict
  and figures.
