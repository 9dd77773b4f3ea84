Clean 05: one ``make signoff`` from an empty folder
===================================================

Run clean_05 is the deciding run of the closure: one ``make signoff`` at
10 threads (``NUM_CORES``, the Makefile's default) in a fresh clone of
commit 15f2a98 whose ``build/`` links to an empty folder under
``/var/cache``, started at 23:53 UTC and left to end without a hand on it.
It builds the channel to GDS, its views and its sign-off, then the top to
GDS, the top's whole closing ECO (functional pass, budget, shift pass and
functional check) and its GDS, the top's sign-off, and the project's
checks, in that order. Every stage read only the clone and ``build/``.

The stages' scripts at 15f2a98 are those of runs clean_04 (ce07662, up to
the top's GDS) and clean_04b (c4f149f, the top's ECO onward); the commits
between change only documents, ``signoff/pending`` and records. The flow
repeats itself at a fixed thread count: the channel's ECO printed the same
lines as clean_04's, its sign-off the same figures, and the top's clock
tree, global route and detailed route databases are the same files, byte
for byte, as clean_04's (``md5sum``).

Stages
------

=================== ============= ============================================
Stage               Wall time     Notes
=================== ============= ============================================
channel, to GDS     55 min        detailed route 26 min 44 s; sign-off's
                                  inputs written at 00:48
channel views       1 min         one corner a session
channel sign-off    10 min        SIGNOFF PASS
top, to global      7 min         placement, clock tree and global route; no
route                             overflow
top detailed route  1 h 4 min     0 violations
top GDS             2 min
ECO, functional     55 min        setup +0.111 ns, hold +0.027 ns, stage checks
                                  clean
functional budget   1 min         676 endpoints within 3 ns
ECO, shift          1 h 38 min    four rounds, hold +0.053 ns
functional check    1 min         setup +0.315 ns, hold +0.027 ns
top GDS (``eco``)   2 min
top sign-off        18 min        SIGNOFF OPEN on mutants alone
project's checks    14 min        all pass
=================== ============= ============================================

``build/flow/stages.log`` holds the end of each stage outside the flow's
own with its thread count (10) and commit (15f2a98). Two CI runs and a
scratch build of the top through its clock tree, each at 4 threads,
shared the machine during the channel's stages, which then took
longer than in clean_04 (detailed route 26 min 44 s against 19 min 25 s).

Channel
-------

The channel's ECO printed, as in clean_04::

    [INFO FLW-0971] Worst setup -0.149 ns, worst hold 0.028 ns, 22 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.030 ns, worst hold 0.018 ns, 2 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.029 ns, worst hold 0.032 ns, 1 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.073 ns, worst hold 0.032 ns, 0 slew and capacitance violations
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

and its sign-off (``signoff run signoff/corr_channel.toml -j 10
--record``)::

    SIGNOFF PASS corr_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    setup_slack_ns=0.19266 hold_slack_ns=0.031983 power_mw=63.287 cell_area_um2=7.3773e+05 wire_length_um=2.5154e+06

Top
---

Global routing ended without overflow, and detailed routing with 0
violations after 1 h 4 min: the iterations went 30,333, 10,044, 9,460, 401,
108, 81, 59, 56, 56, 1 and 0 violations, as in clean_04, and the routed
database is clean_04's file.

The functional pass of the ECO printed the lines of clean_04b::

    [INFO FLW-0971] Worst setup -1.673 ns, worst hold -1.142 ns, 343 slew and capacitance violations
    [INFO FLW-0948] clk_smp registers u_channel_port* at 3.562 ns and partition registers at 3.367 ns (slow, measured alone) after 2 delay cells added and 0 removed at clk_smp_root_buffer
    [INFO RSZ-0032] Inserted 296 hold buffers.
    [INFO FLW-0971] Worst setup -0.170 ns, worst hold -0.072 ns, 56 slew and capacitance violations
    [INFO FLW-0948] clk_smp registers u_channel_port* at 3.431 ns and partition registers at 3.369 ns (slow, measured alone) after 0 delay cells added and 1 removed at clk_smp_root_buffer
    [INFO RSZ-0032] Inserted 54 hold buffers.
    [INFO FLW-0971] Worst setup 0.177 ns, worst hold -0.024 ns, 12 slew and capacitance violations
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0971] Worst setup 0.122 ns, worst hold -0.030 ns, 2 slew and capacitance violations
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO FLW-0971] Worst setup 0.111 ns, worst hold 0.027 ns, 0 slew and capacitance violations
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

The shift pass, four rounds as in clean_04b, printed the same lines::

    [INFO FLW-0981] Setup of 672 endpoints held to their functional slack less 0.2 ns
    [INFO FLW-0971] Worst setup 0.060 ns, worst hold -0.547 ns, 0 slew and capacitance violations
    [INFO RSZ-0032] Inserted 349 hold buffers.
    [INFO FLW-0971] Worst setup -0.160 ns, worst hold -0.063 ns, 8 slew and capacitance violations
    [INFO RSZ-0032] Inserted 18 hold buffers.
    [INFO FLW-0971] Worst setup 0.154 ns, worst hold -0.094 ns, 0 slew and capacitance violations
    [INFO RSZ-0032] Inserted 47 hold buffers.
    [INFO FLW-0971] Worst setup 0.154 ns, worst hold -0.068 ns, 0 slew and capacitance violations
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0971] Worst setup 0.154 ns, worst hold 0.053 ns, 0 slew and capacitance violations
    [INFO FLW-0990] Clock below u_clock_generator.u_smp_mux.u_cell/X: 80 registers, spread 0.614 ns at slow
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

and the functional check after it::

    [INFO FLW-0996] Functional setup: worst 0.315 ns at u_hub.q_q[21]$_DFF_P_/D
    [INFO FLW-0996] Functional hold: worst 0.027 ns at u_hub.lag_q[25]$_DFF_P_/D

Of the pass's 1 h 38 min, one guide-tile iteration of the router in the
second round's reroute took 50 minutes on one worker (53 in clean_04b):
the iteration that began with 61 violations sat between 30% and 40% after
the router's memory had risen to 11 GB, and ended with none. The router's rule
checker stood in one worker's set-up in the same way in run top_route_07;
bounding each router call to its first three iterations did not converge
there, so the ECO routes with the router's full schedule.

Top sign-off
------------

``signoff run signoff/corr_top.toml -j 10 --record`` (15f2a98)::

    OPEN  mutants      1 of 2 items passed, 1014 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside); ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=7.6755e+05 wire_length_um=4.5317e+06 power_mw=285.97 period_ns=7.1428 setup_slack_ns=0.51288 hold_slack_ns=0.052784 timed_endpoints=26734 ... die_aspect=1.998
    SIGNOFF OPEN corr_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

Clock slew 101.33 ps at typical (at ``scan_lockup_8_half/GATE_N``, limit
150), IR drop 1.52 mV on VDD and 1.65 mV on VSS (0.138 %), the worst
electrical slew 2.424 ns against 2.507 at slow (``place15494/A``). The
``levels`` check passed on the channel's SIGNOFF PASS of the same chain.
The mutants stay open under their ``tool:`` row (``runs/top_mutants_01.rst``):
this run's reading of the unchanged check is again 25 of 30, with
survivors 2, 11, 18, 29 and 32 as in clean_04b's sign-off (mutant 0, a
channel register change, was set aside by rule). ``make signoff`` therefore exits non-zero on the top's verdict.

Both levels' ``lock`` check read not applicable in this clone, which sits
outside the project's usual place and so finds no lock to compare
(``there is no ../shared/lock``); ``signoff lock`` in the project's
checkout read ``LOCK PASS`` (0 of 2 locked files missing or changed) on
the same ``signoff/`` files.

The final top database is the same file, byte for byte, as clean_04b's
(``md5sum``). The GDS files of both levels are the same size as those of
clean_04 and clean_04b and differ in 2,672 (channel) and 2,436 (top)
bytes spread through the files; GDS carries a write date in each
structure's header, and the layouts were not compared by XOR.

The project's checks
--------------------

The rest of ``make signoff`` on the same databases (05:07 to 05:21)::

    signoff: corr_channel, exit status 0
    signoff: corr_top, exit status 0
    signoff: corr_top is not signed off
    signoff: floorplan, utilization and scan targets      0 failures (both levels)
    signoff: reset check                                  22 passed, 0 failed
    signoff: scan shift of corr_channel                   4 passed, 0 failed
    signoff: scan shift of corr_top                       13 passed, 0 failed
    signoff: timing across the levels                     32 passed, 0 failed
    signoff: crossing and alignment reports               43 passed, 0 failed; 22 passed, 0 failed
    make: *** [Makefile:261: signoff] Error 1

Flat timing (``scripts/timing_checks.py``)::

    func   fast    hold   68872      0        0.000  0.032  u_channel1/u_accumulate.u_memory_i.u_macro/A_DIN[4]           pass
    func   slow    setup  68973      0        0.000  0.193  u_channel0/g_correlator[22].u_correlator.sum_q[50]$_DFF_P_/D  pass
    shift  fast    hold   65007      0        0.000  0.032  u_channel0/u_accumulate.u_memory_i.u_macro/A_DIN[4]           pass
    shift  slow    hold   65007      0        0.000  0.107  scan_out[9]                                                   pass

Clock insertion and skew at slow: ``clk_core`` 3.823 / 0.655 ns,
``clk_half`` 3.764 / 0.665 ns, ``clk_smp`` 3.747 / 0.597 ns, ``clk_fab``
1.890 / 0.320 ns (limits 5.1 and 0.7 ns). The crossing and alignment
reports read as clean_04b's line for line but for the folder names in
their notes; clean_05's are committed in ``doc/reports/``.

Against the hand-built run
--------------------------

========================== ========== ========== ==========
Figure                     Hand-built clean_04b  clean_05
========================== ========== ========== ==========
setup (ns)                 +0.181     +0.513     +0.513
hold (ns, fast)            +0.025     +0.053     +0.053
``clk_half`` skew (ns)     0.674      0.665      0.665
clock slew (ps, typical)   --         101.3      101.3
power (mW)                 --         286.0      286.0
cell area (um2)            --         767,550    767,550
========================== ========== ========== ==========

The hand-built run is top_signoff_05 (``runs/top_signoff_05.rst``), whose
database was built in a scratch folder at 8 threads. The skews are the
project's flat check's at slow.

What the run does not show
--------------------------

* The top is not signed off: its mutants stay open under the ``tool:``
  row, and ``make signoff`` exits non-zero on the top's verdict, as it
  must.
* The ``lock`` check was not applicable in the clone (above); the lock
  was compared in the project's checkout instead.
* ``signoff run --release`` and ``make handoff`` were not run on this
  chain's databases. The final top database is clean_04b's file, on which
  ``make handoff`` passed (35 and 43 checks); the channel's release fails
  on its control mutants with its own bench (README, section Release).
* The chain took 5 h 28 min, near the six hours in which a session must
  land; the shift pass's one stalled router iteration took 50 minutes of
  it.
* The figures in ``runs/signoff.csv`` are those that this run's two
  sign-offs wrote with ``--record``, the same values as before.
