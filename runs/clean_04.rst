Clean 04: both levels from an empty folder on a new machine
===========================================================

The machine that held run clean_03's folder was replaced, and every
database of that run was lost with it. Run clean_04 builds both levels
again with ``make signoff`` at 10 threads (``NUM_CORES``) in a fresh clone
whose ``build/`` links to an empty folder under ``/var/cache``, from commit
ce07662. The present build machine runs the same stages about three times
as fast as the one of clean_02 and clean_03 at the same thread count.

Two faults of the top's ECO stopped the chain and were fixed at their
cause in the scripts, and the stage that changed was run again in the same
folder (below). The clone was brought to each fixing commit before the
stage ran again; the commits between ce07662 and d6e652d change only
documents, ``signoff/pending``, CI's step list and the two ECO scripts,
none of which the channel's stages or the top's stages up to its GDS read.

Stages
------

=================== ============= ======= ============================================
Stage               Wall time     Commit  Notes
=================== ============= ======= ============================================
channel, to GDS     38 min        ce07662 detailed route 19 min 25 s; ECO 14 min
channel views       1 min         ce07662 one corner a session
channel sign-off    9 min         ce07662 SIGNOFF PASS
top, to global      6 min         ce07662 placement 2 min 12 s, clock tree 2 min,
route                                     global route 1 min 20 s, no overflow
top detailed route  54 min        ce07662 0 violations; guide-tile iterations of 9,
                                          11 and 17 minutes on one worker
top GDS             2 min         ce07662
ECO, functional (1) 1 min         ce07662 stopped in OpenSTA, below
ECO, functional (2) 57 min        1f14036 ended at setup -0.762 ns, below
ECO, functional (3) 1 h 14 min    d6e652d setup +0.158 ns, hold +0.002 ns
functional budget   1 min         d6e652d 2,068 endpoints within 3 ns
ECO, shift          27 min        d6e652d three rounds, below
functional check    1 min         d6e652d setup +0.124 ns, hold +0.015 ns
top GDS (``eco``)   3 min         d6e652d
top sign-off        21 min        d6e652d SIGNOFF OPEN on mutants alone
=================== ============= ======= ============================================

``build/flow/stages.log`` holds the end of each stage outside the flow's
own with its thread count (10) and commit.

Channel
-------

The channel's ECO printed::

    round 0: Worst setup -0.149 ns, worst hold 0.028 ns, 22 slew and capacitance violations
    round 1: Worst setup 0.030 ns, worst hold 0.018 ns, 2 slew and capacitance violations
    round 2: Worst setup 0.029 ns, worst hold 0.032 ns, 1 slew and capacitance violations
    round 3: Worst setup 0.073 ns, worst hold 0.032 ns, 0 slew and capacitance violations
    Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

and ``make signoff-channel`` (``signoff run signoff/corr_channel.toml -j 10
--record``)::

    SIGNOFF PASS corr_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    setup_slack_ns=0.19266 hold_slack_ns=0.031983 power_mw=63.287 cell_area_um2=7.3773e+05 wire_length_um=2.5154e+06

against clean_02's +0.177 ns, +0.031 ns and 63.3 mW. The mutant check
caught 14 of 20 in control with both benches (60% with the channel's own
bench alone, which binds at a release), as before.

Top, to GDS
-----------

Global routing ended without overflow (Metal2 40.5%, Metal3 40.7%), and
detailed routing with 0 violations after 53 min: the optimization
iterations went 30,333, 10,044, 9,460, 401, 108 and 81 violations, the
guide-tile iterations 59, 56 and 56 on one worker each (9, 11 and 17
minutes), and a stubborn-tile iteration left 1, which the next one cleared.

The ECO's first stop
--------------------

The functional pass stopped one minute in, after the first round's slew
repair had put a buffer beside twelve address and enable inputs of the
incoherent accumulator memories (``FLW-0989``)::

    stl_vector.h:1130: ... operator[] ... Assertion failed
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    7# sta::Search::seedRequired(sta::Vertex*)
    8# sta::Search::wnsTnsPreamble()

The buffers go in with ``insert_buffer -load_pins``, and the next
worst-slack query read saved paths of the moved pins that no longer
matched. ``repair_electrical`` (``flow/scripts/route_repair.tcl``) now
invalidates delays and arrivals after such a buffer (commit 1f14036), and
the pass ran on past the same point.

The functional setup miss
-------------------------

The second functional pass ended with clean stage checks but with the
worst functional setup at -0.762 ns, at ``u_hub.context_end_sample[31]``;
the next endpoint read +0.091 ns. The path from
``u_hub.u_scheduler.grant_channel[0]`` runs through the adder that forms
the completed interval's end sample, and held ten ``sg13g2_dlygate4sd3_1``
cells of the hold repair (``hold20039`` to ``hold20044`` and ``hold20308``
to ``hold20311``), 6.6 ns of the 14.3 ns path. They had gone in for the
``clk_smp`` to ``clk_half`` paths from ``u_adc_capture.sample_number`` into
the same adder, whose capture clock arrives 0.94 ns after the launch clock
at fast on this tree. The hold through the cell nearest the endpoint kept
+0.53 ns at fast and +1.38 ns at slow.

The functional pass now takes the resizer's hold cells out of failing
setup paths after each hold repair (``remove_hold_cells_on_setup_paths``,
commit d6e652d, only where ``ECO_HOLD_CELL_RECOVERY`` is set, which the
top's functional pass does): one cell a failing endpoint at a time, and only
where every hold path through its output keeps, at each corner, more than
the cell's largest delay there (0.32 ns fast, 0.80 ns slow) plus the hold
margin. ``remove_buffers`` refuses delay cells (RSZ-0097), so the cell's
loads join its input net and the cell and its output net are deleted. On
the stopped pass's database it removed two cells and brought the worst
setup to -0.226 ns, the flow's reading of the ``clk_smp`` reset
synchronizer's recovery path (sign-off, one corner a session, read that
path at +0.991 ns in clean_03), with hold unchanged at +0.022 ns.

The third functional pass, from the routed top::

    round 0: Worst setup -1.673 ns, worst hold -1.142 ns, 343 slew and capacitance violations
             (hold repair: 355 cells; removed 4 hold cells, worst setup 0.255 ns)
    round 1: Worst setup -0.226 ns, worst hold -0.237 ns, 50 slew and capacitance violations
             (hold repair: 28 cells; removed 0)
    round 2: Worst setup -0.049 ns, worst hold -0.051 ns, 6 slew and capacitance violations
             (hold repair: 6 cells; removed 1, worst setup 0.136 ns)
    round 3: Worst setup 0.158 ns, worst hold 0.002 ns, 0 slew and capacitance violations
    Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

The round 0 figures match those of the first two passes to the
picosecond, since all three read the same routed top.

The shift pass
--------------

``flow/scripts/func_budget.tcl`` wrote 2,068 endpoints within 3 ns of
functional setup (693 in clean_03), and the pass held 2,064 of them to their
functional slack less 0.2 ns::

    [INFO FLW-0981] Setup of 2064 endpoints held to their functional slack less 0.2 ns
    round 0: Worst setup 0.060 ns, worst hold -0.743 ns, 0 slew and capacitance violations, 29 register clock pins over 0.16 ns, clk_smp spread 0.670 ns
    round 1: Worst setup -0.166 ns, worst hold -0.108 ns, 7 slew and capacitance violations, 0 pins over, spread 0.660 ns
    round 2: Worst setup 0.038 ns, worst hold 0.021 ns, 0 slew and capacitance violations, 0 pins over, spread 0.606 ns
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

Hold repair put in 418 cells in the first round; the skew repair put a
``sg13g2_buf_2`` in front of the early ``clk_smp`` registers of each leaf
group more than 0.62 ns before the latest. Round 2 met every target, so
the pass ended there. The functional check then read the pass's result
with the functional constraints::

    [INFO FLW-0996] Functional setup: worst 0.124 ns at u_hub.context_end_sample[30]$_DFFE_PP_/D
    [INFO FLW-0996] Functional hold: worst 0.015 ns at u_hub.lag_q[25]$_DFF_P_/D

against +0.076 ns and +0.006 ns in clean_03.

Top sign-off
------------

``make signoff`` ran ``signoff run signoff/corr_top.toml -j 10 --record``
on the ECO variant's GDS::

    OPEN  mutants      1 of 2 items passed, 1133 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside) [open: tool: the check's verdict on the same RTL and bench changes from run to run. ...]
    SIGNOFF OPEN corr_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
    setup_slack_ns=0.26511 hold_slack_ns=0.038485 power_mw=285.98 wire_length_um=4.5367e+06 cell_area_um2=7.7098e+05

Every check but the mutants passed: design, size, bench, structure,
placement, antenna, equivalence, grid, crossings, parasitics, electrical,
slack, corners, coverage, constraints, clocks, exceptions, SDC, macros,
gatesim, routing, power, IR drop, LVS, DRC, levels and goals. From its
``report.json``:

* setup: +0.265 ns (``func``, slow); +2.262 ns typical, +2.527 ns fast.
* hold: +0.0385 ns (``shift``, fast); ``func`` hold +0.055 ns at fast.
* clock slew 106.2 ps (at most 150).
* IR drop 1.653 mV (0.138%).
* power 286.0 mW (``test=workload``, typical), 253.2 mW of it in the
  memories and partitions' macros.
* cell area 770,984 um2, wire 4,536,730 um.
* mutants: 25 of 30 (bar 26), the analysis of mutant 29 cut by its CPU
  limit as in ``runs/top_mutants_01.rst``; 16 of 20 in control.

=========================== ========== ========== ==========
Figure                      Hand-built clean_03   clean_04
=========================== ========== ========== ==========
setup, slow (ns)            +0.181     +0.220     +0.265
hold, fast (ns)             +0.025     +0.053     +0.038
clock slew, typical (ps)    under 150  88.60      106.24
power (mW)                  285.8      285.8      286.0
=========================== ========== ========== ==========

The routed pictures of both levels in ``doc/images/`` are from this run.

The project's checks
--------------------

``make signoff`` then ran the project's checks on the same databases
(12 minutes) and ended with ``make`` failing, on the top's verdict and on
three of the checks:

* floorplan targets: 0 failures at both levels; reset check 22 passed;
  scan shift 4 passed (channel) and 13 passed (top).
* flat timing: 29 passed, 3 failed. ``func`` setup at slow misses on 11
  ``clk_smp`` to ``clk_core`` paths from the port's ``smp_valid`` register
  into ``u_capture.samples_left`` of ``u_channel2`` and ``u_channel3``,
  worst -0.165 ns (``u_channel3/u_capture.samples_left[1]``), the
  ``clk_smp`` to ``clk_core`` crossing group with them, and the ``clk_smp``
  alignment; ``func`` hold +0.032 ns (fast), ``shift`` hold +0.032 ns
  (fast) and +0.146 ns (slow) pass::

    func   slow    setup  68973      11       -1.123  -0.165  u_channel3/u_capture.samples_left[1]$_DFFE_PN0P_/D      FAIL

* clocks at slow: insertion ``clk_core`` 3.814 ns, ``clk_half`` 3.752 ns,
  ``clk_smp`` 4.347 ns, ``clk_fab`` 1.895 ns (limit 5.1 ns); skew 0.677,
  0.644, 0.596 and 0.353 ns (limit 0.7 ns): pass.
* crossing report: 40 passed, 3 failed (``runs/clean_04_crossing_report.txt``).
* alignment report: 20 passed, 2 failed; ``clk_smp`` at +0.734 ns (slow)
  at ``u_channel_port0.smp_q[1]`` against its ``u_channel0`` partner, over
  the 0.7 ns limit (``runs/clean_04_alignment_report.txt``).

The ``clk_smp`` tree reaches its latest sink at 4.347 ns, 0.574 ns later than
in clean_03 (3.773 ns), and the port registers that launch into the
partitions now lie +0.641 to +0.734 ns after their ``clk_core`` partners
(clean_03: -0.300 ns at worst). Sign-off passes, since it times the
partitions through their views; the flat check sees the partitions'
capture registers. Both failures are the same cause, a late ``clk_smp``
tree at the ports, which the shift pass's skew repair (buffers in front of
the early ``clk_smp`` registers) did not look at against ``clk_core``. They
are open; the next step is to read the ``clk_smp`` tree of this run
against clean_03's and hold its port registers within the alignment window
in the skew repair.

What the run does not show
--------------------------

* The stages ran at three commits (ce07662, 1f14036, d6e652d) in one folder,
  each stage from the saved database of the one before; the table names
  the commit of each, and the commits between them change nothing that an
  earlier stage reads.
* The top's mutants stay open under their ``tool:`` row, so the top is not
  signed off and ``make signoff`` fails on its verdict.
* The crossing and alignment reports in ``doc/reports/`` and the hand-off
  views were not made on clean_04; those committed are clean_03's and
  clean_02b's.

The figures of both levels in ``runs/signoff.csv`` are clean_04's, which
its sign-off runs wrote with ``--record``.
