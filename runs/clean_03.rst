Clean 03: the top's whole ECO at one commit
===========================================

Runs clean_02 and clean_02b (``runs/clean_02.rst``, ``runs/clean_02b.rst``)
built the top's ECO in two commits: the functional pass at 835706f, before
the partition diode move and the clock-pin stage check joined it, and the
shift pass at 7b7283b. Run clean_03 builds the whole ECO again at one
commit, 8466c75, with ``make signoff`` at 10 threads (``NUM_CORES``), in a
fresh clone whose ``build/`` holds a copy of clean_02's databases up to the
top's routed ``6_final.odb``; the ECO variant's results were deleted, so
``make`` rebuilt every target from the functional pass on.

The stages that were not built again are clean_02's, at commit 8e93412:
the channel through its sign-off, and the top through detailed routing.
Between 8e93412 and 8466c75 the scripts those stages read changed only as
follows, which leaves their work unchanged:

* ``flow/scripts/route_repair.tcl``, sourced after each level's detailed
  routing, gained two procedures (``move_partition_diodes`` and
  ``apply_setup_budgets``) that only the top's ECO calls.
* ``flow/scripts/eco_route.tcl`` and ``flow/scripts/clock_slew.tcl``, which
  the channel's ECO also runs, gained the diode move (the channel has no
  partition diodes, so it moves none), a count of register clock pins over
  a slew limit and the skew repair's grouping by place (both only where
  ``ROUTE_CLOCK_SLEW_LIMIT`` or ``ECO_SKEW_ROOTS`` is set, which the
  channel's configuration does not do), and new log lines.
* The Makefile gained the top's budget and functional-check steps around
  the shift pass.

A fresh ``make signoff`` of both levels at one commit takes longer than a
working session on this machine (about 2 h for the channel and 7 h for the
top, detailed routing and the ECO most of it), so the chain is split at
saved databases as the README describes.

Stages
------

=================== ================= ========================================
Stage               Wall time         Notes
=================== ================= ========================================
ECO, functional     1 h 22 min        four rounds, as below
functional budget   1 min             693 endpoints within 3 ns of
                                      functional setup
ECO, shift          1 h 35 min        five rounds, as below
functional check    1 min             setup +0.076 ns, hold +0.006 ns
fill, report, GDS   3 min             flow variant ``eco``
top sign-off        27 min            SIGNOFF OPEN on mutants alone
own checks          23 min            all pass
=================== ================= ========================================

The chain ran from 23:10 to 03:03 UTC (3 h 53 min). ``build/flow/stages.log``
holds the end of each stage with its thread count (10) and commit
(8466c75), after the lines of clean_02 and clean_02b that the copied folder
carried.

The functional pass
-------------------

Round 0 printed the same figures as clean_02's to the picosecond, since it
reads the same routed database::

    round 0: Worst setup -2.461 ns, worst hold -0.712 ns, 415 slew and capacitance violations
    round 1: Worst setup -0.308 ns, worst hold -0.258 ns, 24 slew and capacitance violations
    round 2: Worst setup -0.280 ns, worst hold 0.013 ns, 3 slew and capacitance violations
    round 3: Worst setup -0.325 ns, worst hold 0.018 ns, 0 slew and capacitance violations
    Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

Hold repair put in 235, 93 and 11 buffers; the diode move put 18 and 6
partition diodes back on their pins' nets after the first two. The antenna
rounds placed 203, 14 and 7 diodes after the first reroute and 3 after the
third. As in clean_01 and clean_02, the negative setup is the recovery
path into the ``clk_smp`` reset synchronizer as the two-corner session
reads it; sign-off, one corner a session, reads it at +0.991 ns.

The shift pass
--------------

``flow/scripts/func_budget.tcl`` wrote 693 endpoints within 3 ns of
functional setup, and the pass held 689 of them to their functional slack
less 0.2 ns (the other four have no path in shift)::

    [INFO FLW-0981] Setup of 689 endpoints held to their functional slack less 0.2 ns
    round 0: Worst setup 0.060 ns, worst hold -0.652 ns, 0 slew and capacitance violations, 23 register clock pins over 0.16 ns, clk_smp spread 0.567 ns
    round 1: Worst setup 0.061 ns, worst hold 0.004 ns, 4 slew and capacitance violations, 3 pins over, spread 0.799 ns
    round 2: Worst setup -0.115 ns, worst hold -0.004 ns, 3 slew and capacitance violations, 0 pins over, spread 0.653 ns
    round 3: Worst setup 0.077 ns, worst hold -0.005 ns, 0 slew and capacitance violations, 0 pins over, spread 0.625 ns
    round 4: Worst setup 0.077 ns, worst hold -0.017 ns, 0 slew and capacitance violations, 0 pins over, spread 0.625 ns
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

Setup here is that of the shift constraints with the budgets, and hold is
read with the partition inputs' 0.12 ns of uncertainty, 0.07 ns over the
specification's; sign-off, without that extra, reads the shift hold at
+0.053 ns. Hold repair put in 315, 4, 23 and 5 buffers, and the diode move
231, 4, 20 and 5 diodes. The skew repair put a ``sg13g2_buf_2`` in front of
14 groups of early ``clk_smp`` registers in round 1, which brought the
spread from 0.799 ns to 0.653 ns. The functional check then read the
pass's result with the functional constraints::

    [INFO FLW-0996] Functional setup: worst 0.076 ns at u_hub.context_end_sample[28]$_DFFE_PP_/D
    [INFO FLW-0996] Functional hold: worst 0.006 ns at u_hub.i_q[101]$_DFF_P_/D

Top sign-off
------------

``make signoff`` ran ``signoff run signoff/corr_top.toml -j 10 --record``
on the ECO variant's GDS::

    SIGNOFF OPEN corr_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
    setup_slack_ns=0.22027 hold_slack_ns=0.05322 power_mw=285.77 wire_length_um=4.6149e+06
    cell_area_um2=7.6854e+05 die_area_um2=9.1135e+06 die_aspect=1.998

The worst functional setup is the same ``clk_half`` path in the hub as in
clean_02b, from ``u_hub.u_scheduler.grant_channel[0]`` to
``u_hub.context_end_sample[28]``, with +0.220 ns (arrival 17.002 ns,
required 17.222 ns). Sign-off's other figures:

* hold: +0.0532 ns (``shift``, fast, ``u_hub.u_engine.nco_carrier[23]`` to
  ``u_channel0/nco_carrier[23]``); ``func`` hold +0.081 ns at fast.
* recovery: +0.991 ns at slow, into the ``clk_smp`` reset synchronizer.
* clock slew: 88.595 ps at the typical corner (at most 150), 0 of 5,667
  register clock pins over, in both modes; port skew at most 0.114 ns in
  ``func`` and 0.762 ns in ``shift``.
* electrical: 0 pins over in slew, capacitance and fanout at every corner;
  the nearest is the incoherent accumulator memory's ``A_DOUT[0]`` at
  62.73 fF against 64 fF (slow); antenna: 0 nets.
* IR drop: 1.52 mV on VDD and 1.65 mV on VSS (0.138%), both at
  ``u_channel3``.
* power 285.8 mW (``test=workload``, typical).
* DRC, LVS, routing, gatesim, equivalence, crossings, levels and goals
  pass.
* mutants: 25 of 30 in the all-modules draw (bar 26), 16 of 20 in
  control, with the survivors 2, 11, 18, 29 and 32 of clean_02b, under its
  pending row.

============================ ========== ========== ========== ========== ==========
Figure                       Hand-built clean_01   clean_02   clean_02b  clean_03
============================ ========== ========== ========== ========== ==========
setup, slow (ns)             +0.181     +0.585     -0.398     +0.223     +0.220
hold, fast (ns)              +0.025     +0.021     +0.016     +0.031     +0.053
clock slew, typical (ps)     under 150  328.79     198.63     92.01      88.60
``clk_half`` skew, slow (ns) 0.674      (not read) 0.644      0.629      0.631
power (mW)                   285.8      285.9      285.8      285.7      285.8
============================ ========== ========== ========== ========== ==========

The hand-built figures are those of the run that ``runs/signoff.csv`` held
before clean_01. The channel's sign-off, which the top's ``levels`` check
reads, is clean_02's: SIGNOFF PASS, setup +0.177 ns, hold +0.031 ns,
63.3 mW. The figures of both levels are in ``runs/signoff.csv``.

The project's checks
--------------------

``make signoff`` then ran the project's checks on the same databases. All
passed:

* floorplan targets: 0 failures at both levels.
* reset check: 22 passed. Scan shift: 4 passed (channel) and 13 passed (top).
* flat timing, 32 passed and 0 failed::

    func   fast    setup  68972      0        0.000  2.021  u_reset_generator.u_smp_reset.stage1$_DFF_PN0_/SCD      pass
    func   fast    hold   68872      0        0.000  0.031  u_channel0/u_accumulate.u_memory_i.u_macro/A_DIN[2]     pass
    func   slow    setup  68972      0        0.000  0.177  u_channel2/u_snapshot.read_i[8]$_DFFE_PP_/D             pass
    func   slow    hold   68872      0        0.000  0.146  u_channel1/u_code.u_code_memory.u_macro/A_DIN[16]       pass
    shift  fast    hold   65007      0        0.000  0.031  u_channel0/u_accumulate.u_memory_i.u_macro/A_DIN[2]     pass
    shift  slow    hold   65007      0        0.000  0.146  u_channel2/u_code.u_code_memory.u_macro/A_DIN[16]       pass

* crossings: every group timed, none cut; ``clk_smp`` to ``clk_core``
  setup +0.707 ns at slow, the worst hold +0.368 ns (``clk_half`` to
  ``clk_core``, fast).
* clocks at slow: insertion ``clk_core`` 3.738 ns, ``clk_half`` 3.768 ns,
  ``clk_smp`` 3.773 ns, ``clk_fab`` 2.180 ns (limit 5.1 ns); skew 0.616,
  0.631, 0.614 and 0.211 ns (limit 0.7 ns).
* crossing report: 43 passed, 0 failed. Alignment report: 22 passed, 0
  failed; ``clk_half`` +0.258 ns (slow) and -0.099 ns (fast), ``clk_smp``
  -0.300 and -0.333 ns, against 0.7 ns.

The reports in ``doc/reports/`` are from this pass. The recipe of the
``signoff`` target at 8466c75 accepted the top's OPEN verdict; the target
now fails unless both levels say SIGNOFF PASS, so at the current commit the
same run ends with ``make`` failing on the top's mutants.

The margins that were thin in the hand-built run came out as follows:
functional setup at slow +0.220 ns (+0.181 hand-built), hold at fast
+0.053 ns at sign-off and +0.031 ns in the flat check (+0.025), and the
``clk_half`` skew 0.631 ns of 0.7 (0.674).

The hand-off
------------

``make handoff CHANNEL_RUN=clean_02 TOP_RUN=clean_03`` was started on
these databases after the sign-off and had reached the channel's views
when the machine that held the build folder was replaced; it did not end,
and the folder, with every database of the run, was lost with the machine.
The hand-off views and the figures of the integration notes therefore stay
those of clean_02b (35 of 35 channel checks, 43 of 43 top checks), whose top
differs from clean_03's only by the functional pass's changes listed above.

Release run
-----------

``signoff run signoff/corr_top.toml --release`` was started on the same
build and was lost with the machine before it ended; no release run of
clean_03 exists. The last one, on clean_02b, failed on the mutants and on
the ``levels`` item (the channel's release fails on its control mutants),
as ``runs/clean_02b.rst`` records.

Where the figures come from
---------------------------

The figures above were read from the run's ``report.json``, logs and
reports before the machine was replaced. What survives of the run in the
repository is the routed picture of the top (``doc/images/corr_top_route.png``),
the crossing and alignment reports in ``doc/reports/``, the excerpts on this
page and the row in ``runs/signoff.csv``. The run clean_04 that follows
builds both levels again at one commit from an empty folder.

What the run does not show
--------------------------

* The channel and the top through detailed routing were not built again at
  8466c75; the list above gives why their results stand.
* The top's mutants read 25 of 30 against a bar of 26, a matter of the
  bench and not of the layout, with each survivor argued under a pending
  row; later runs of the same check read 26 or 25 of 30 from run to run
  (``runs/top_mutants_01.rst``). Neither level's release is made.
