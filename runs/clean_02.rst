Clean 02: both levels again from a clean checkout
==================================================

Run clean_01's folder was lost with its machine, so both levels were built
again by ``make`` in a fresh clone at commit 8e93412, whose ``build/`` links
to an empty folder under ``/var/cache``, at 10 threads (``NUM_CORES``). The
channel went through its views, then the channel's sign-off ran beside the
top's stages (``make signoff-channel`` and ``make top-gds`` side by side, the
sign-off at a lower priority), as ``make signoff`` would run them one after
the other. The machine of this run is slower than clean_01's: the same
stages took 2 to 3 times as long (``lscpu``: 15 cores of an Intel Xeon at
2.00 GHz).

Channel
-------

=================== ================= ========================================
Stage               Wall time         Notes
=================== ================= ========================================
synthesis           31 s
floorplan           21 s
placement           3 min 24 s
clock tree          1 min 29 s
global route        5 min 15 s
detailed route      59 min 39 s       repair on the extracted wires (one
                                      hold buffer), antenna rounds of 20, 2
                                      and 0 nets as in clean_01, 0 violations
fill, report, GDS   3 min 28 s
ECO                 48 min 38 s       three rounds, as below
fill, report, GDS   2 min 57 s        flow variant ``eco``
views               1 min 37 s        one corner a session
=================== ================= ========================================

The ECO printed the same rounds as clean_01's second ECO, to the
picosecond::

    round 0: Worst setup -0.167 ns, worst hold 0.032 ns, 21 slew and capacitance violations
    round 1: Worst setup 0.037 ns, worst hold 0.032 ns, 3 slew and capacitance violations
    round 2: Worst setup 0.059 ns, worst hold 0.031 ns, 1 slew and capacitance violations
    round 3: Worst setup 0.059 ns, worst hold 0.031 ns, 0 slew and capacitance violations
    Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets

``make signoff-channel`` (``signoff run signoff/corr_channel.toml -j 10
--record``, 20 minutes beside the top's stages) gave the same verdict and
figures as clean_01::

    SIGNOFF PASS corr_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    setup_slack_ns=0.17672 hold_slack_ns=0.030739 power_mw=63.286 die_area_um2=1.6572e+06

The figures are in ``runs/signoff.csv`` (commit 82396c5).

Channel release
---------------

``signoff run signoff/corr_channel.toml --release -j 4`` on the same build
(46 minutes at a lower priority) passed every check but one::

    FAIL  mutants  1 of 2 items passed
            fail control: 60 % (at least 70), 12 of 20 caught (4 others proved equivalent)
    SIGNOFF FAIL corr_channel (not signed off): 28 passed; failed: mutants

At a release only the design's own bench counts, and the channel's own
bench is the top's testbench around ``u_channel0``; the partition
testbench, an extra bench, brings the control draw to 14 of 20 outside a
release. The normal run says so in a note (``control: 60.0% by the
design's own bench alone, which is what binds at a release``). The eight
survivors:

==== ================================================= =====================
No.  Change                                            Where
==== ================================================= =====================
91   ``capture_last`` inverted                         sample capture
93   ``phase[0]`` stuck at 0 as the status load's      channel status
     condition
100  ``next_arrival[1]`` stuck at 1 as the             code generator
     ``next_word`` load's condition
104  ``drain_first`` stuck at 0 in the coherent        accumulate engine
     memory's read enable
107  ``!half_phase`` stuck at 1 in the carrier word's  channel registers
     load
108  ``half_phase`` stuck at 0 in ``dump_i``'s load    dump streamer
110  ``queued`` never cleared                          dump streamer
112  ``phase == 0`` stuck at 1 as ``flush_first``'s    sample capture
     condition
==== ================================================= =====================

Each of the eight changes what the partition does in the ``clk_core`` cycle
between two ``clk_half`` edges, or needs a request queued behind a running
stream. The top changes every ``clk_half`` input of a partition only at the
start of the even cycle and samples its outputs only on ``clk_half`` edges,
and its scheduler never requests a partition whose stream still runs
(Interface, "Conditions that the top never produces"). A scratch probe, not
committed, ran the top's testbench with an unmutated copy of the channel
beside ``u_channel0`` on the same inputs, for each survivor and each of the
eleven runs: no output bit of the two differed at any ``clk_core`` edge (a
caught mutant, number 0, differed and failed, as a check of the probe). No
test at the block ports was found that reaches them, so the release bar
stays unmet for the channel. The ways left are the partition testbench as
the channel's own bench, with the top's testbench as its extra bench, or a
listed miss; a pending row cannot hold it, since outside a release the
check passes and a pending row on a passing check fails sign-off.

The first way was tried in a scratch clone of commit 835706f, with the
partition testbench as the channel's own bench (four seeds) and no extra
bench: ``signoff run signoff/corr_channel.toml --only coverage,mutants -j 4``
passed both checks (5 min 20 s), with survivors 15 and 25 in the
all-modules draw and 91, 100, 104, 107, 108 and 112 in control, so 93 and
110 are caught there. The change was not made. The specification has the
top's testbench test the partitions where they stand and its workload give
the activity for power, and the channel's power would then come from the
partition testbench, whose runs stop and restart the channel. The control
bar at a release therefore stays a listed miss for the channel.

Channel hand-off views
----------------------

The channel's half of ``make handoff`` ran on the same build, by hand from
its recipe (views at the three corners on the scaled extraction, then
``scripts/handoff_views.py --level corr_channel --run clean_02``), since the
target also needs the top::

    Clock arrival at the register nearest the mean, earliest and latest (ns)
    func   clk_core  2.035, 2.250 (2.142)  1.302, 1.439 (1.371)  0.901, 0.996 (0.949)  pass
    Liberty arcs: 328 compared at each corner, 0 changed, 223 of 223 pin groups alike
    Standalone constraints: 0 warnings, 209 ports, largest slack change 0.0001 ns in both modes
    35 passed, 0 failed

Top
---

=================== ================= ========================================
Stage               Wall time         Notes
=================== ================= ========================================
synthesis           1 min 8 s
floorplan           26 s
placement           7 min 41 s        worst setup +0.114 ns, hold +0.006 ns
                                      (slow, placement parasitics)
clock tree          5 min 48 s
global route        5 min 12 s        no overflow, 5,411,116 um
detailed route      2 h 47 min        0 violations after a guide-tile
                                      iteration of 1 h 33 min (below); 187
                                      antenna nets left to the ECO
fill, report, GDS   5 min
ECO, functional     1 h 43 min        resumed in a later session from the
                                      route stage's ``6_final.odb``; rounds
                                      below
ECO, shift          1 h 31 min        rounds below
fill, report, GDS   4 min             flow variant ``eco``
=================== ================= ========================================

Detailed routing went 31,974, 11,973, 10,898, 466, 104 and 91 violations in
its first six iterations (48 minutes), and then sat at 70% of its seventh,
a guide-tile iteration, with 77 violations. That iteration ended after
1 h 32 min 33 s with 33 violations (30 on Metal2), almost all of it in one
worker; the two guide-tile iterations after it took under a minute each
and left 32, and the stubborn-tile iteration after them ended at 0. One thread was busy and the
other nine idle, in the same place as the router's stops of
``runs/top_route_07.rst`` and clean_01::

    drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper(drt::gcNet*, drt::gcPin*)
    drt::FlexGCWorker::Impl::init(drt::frDesign const*)

The same stage routed clean twice in clean_01 (31 and 41 minutes), on the
views of the channel's first ECO; this run reads the views of its final one.

The 91 violations left after the sixth iteration (74 shorts, 17 spacing
misses, ``5_route_drc.rpt-5.rpt``) all lie in the hub between x = 2,400 and
2,800 um and y = 200 and 450 um, around the east end of the second
incoherent accumulator memory, on Metal2 (33), Metal5 (22), Metal4 (18)
and Metal3. The nets among them include long partition buses
(``nco_carrier``, ``reg_wdata``), two ``clk_half`` leaf nets and the
memory's read data; global routing's fifth congestion iteration had
reported the same spot (capacity 31, usage 32 at (2,678, 230) um) before it
ended without overflow. A guide-tile iteration gives each violation a
worker over each global-route guide of its nets that meets it. Read from
``route.guide`` against the iteration's violation report, the 91
violations meet 390 guides, and the largest are Metal5 guides of
partition buses and hub nets that run along the hub::

    1152.0 x 7.2 um  nco_carrier[106]  Metal5 at (2527.2, 381.6)
    1065.6 x 7.2 um  net18067          Metal5 at (1562.4, 396.0)
    1029.6 x 7.2 um  net15352          Metal5 at (1497.6, 410.4)
     993.6 x 7.2 um  nco_carrier[100]  Metal5 at (2534.4, 381.6)

A worker over 1.15 mm of the hub must set up the rule checker for every
shape in that strip, rails and cell pins included, against about 50 um for
an ordinary worker; one thread doing that set-up is what the stack shows,
and it ends, slowly. The stops of clean_01 and ``runs/top_route_07.rst``,
each ended by hand after 20 to 29 minutes, may have been the same.
Cell density is not the cause: in 100 by 50 um bins of the
global-routed database the cluster's bins hold 14 to 63% of their area in
cells, while one bin between the two memories holds 85%. The cluster of
violations in front of this memory is the next work, so that
the router ends in its ordinary iterations or leaves only short nets to the
guide-tile ones; the ECO's router stop of clean_01 lay in the same part of
the hub, near (2,100, 375) um.

The ECO's functional pass started from the routed top at 14:29 UTC::

    round 0: Worst setup -2.461 ns, worst hold -0.712 ns, 415 slew and capacitance violations

against -3.367 ns, -0.702 ns and 506 in clean_01. It was stopped with the
session during its first round. In the next session ``make signoff`` in the
same folder, pulled to commit 835706f (documents only since 8e93412), left
every finished stage as it stood (the flow merged the channel's base GDS
again, which nothing downstream reads) and ran the functional pass again
from the route stage's ``6_final.odb``. Round 0 printed the same figures to
the picosecond::

    round 0: Worst setup -2.461 ns, worst hold -0.712 ns, 415 slew and capacitance violations
    round 1: Worst setup -0.340 ns, worst hold -0.269 ns, 32 slew and capacitance violations
    round 2: Worst setup -0.383 ns, worst hold -0.009 ns, 1 slew and capacitance violations
    round 3: Worst setup -0.368 ns, worst hold 0.005 ns, 0 slew and capacitance violations
    Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets

The antenna rounds put in 247, 20 and 1 diodes after the first reroute and
11 and 1 after the second. As in clean_01, the negative setup is the
recovery path into the ``clk_smp`` reset synchronizer as the two-corner
session reads it. The shift pass, with the partition inputs held to 0.12 ns
of hold uncertainty and the ``clk_smp`` spread to 0.66 ns, ran five rounds::

    round 0: Worst hold -0.581 ns, 20 register clock pins over 0.16 ns, clk_smp spread 0.636 ns
    round 1: Worst hold -0.224 ns, 5 slew and capacitance violations, clk_smp spread 0.785 ns
    round 2: Worst hold -0.009 ns, 0 slew and capacitance violations, clk_smp spread 0.657 ns
    round 3: Worst hold 0.015 ns, 1 slew and capacitance violations, clk_smp spread 0.657 ns
    round 4: Worst hold -0.054 ns, 0 slew and capacitance violations, clk_smp spread 0.657 ns
    Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets

Hold repair put in 318, 76, 8 and 6 buffers. The slew buffers of round 0
delayed the latest ``clk_smp`` registers, so the spread rose to 0.785 ns,
and the skew repair then put a ``sg13g2_buf_2`` in front of the early
registers of twelve leaf nets (59 of the tree's 80 registers), which brought
it to 0.657 ns. The last round's reroute left the worst hold, read with the
partition inputs' 0.12 ns, at -0.054 ns, and the stage does not repair
after its last round.

Top sign-off
------------

``make signoff`` then ran ``signoff run signoff/corr_top.toml -j 10
--record`` on the ECO variant's GDS (40 minutes)::

    FAIL  slack   fail setup/func/slow_1p08V_125C: -0.39835 ns (at least 0), u_channel_port3.smp_valid$_DFF_PN0_/Q to u_channel3/smp_valid; 1 of 11898 endpoints miss
    FAIL  clocks  fail slew/func/typ_1p20V_25C: 198.63 ps (at most 150), u_channel_port3.smp_q[0]$_DFF_PN0_/CLK; 5 of 5667 pins over
                  (the same in shift)
    OPEN  mutants 25 of 30 caught, under its pending row
    SIGNOFF FAIL corr_top (not signed off): 26 passed; failed: slack, clocks; open: mutants
    setup_slack_ns=-0.39835 hold_slack_ns=0.015888 power_mw=285.75 wire_length_um=4.7032e+06
    die_area_um2=9.1135e+06 die_aspect=1.998

Antenna, electrical, DRC, LVS, routing, IR drop, gatesim, equivalence,
crossings, levels and goals passed. Against clean_01's sign-off and the
hand-built figures that ``runs/signoff.csv`` held before:

=========================== ============ ============ ==============
Figure                      Hand-built   clean_01     clean_02
=========================== ============ ============ ==============
setup, slow (ns)            +0.181       +0.585       -0.398
hold, fast (ns)             +0.025       +0.021       +0.016
clock slew, typical (ps)    under 150    328.79       198.63
power (mW)                  285.8        285.9        285.8
=========================== ============ ============ ==============

Both failures come from the shift pass, and from two of its changes since
clean_01 that had not run in full before.

The setup path runs from a ``clk_smp`` register of the fourth channel port
into ``u_channel3``, one ``clk_core`` period::

    u_channel_port3.smp_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   222.4 fF  slew 1.401  +1.275  4.837
    hold21014/X (sg13g2_dlygate4sd3_1)                                    +1.313  6.149
    hold20711/X (sg13g2_dlygate4sd3_1)                                    +1.125  7.275
    u_channel3/smp_valid (corr_channel)                                           7.288
    library setup time                                                   -1.584
    slack                                                                         -0.398

The shift pass repairs hold against the shift constraints alone, in which
the same path has the 40 ns ``scan_clk`` period, and it now holds the
partition inputs to 0.12 ns of hold uncertainty. It put two delay cells on
this path, 2.4 ns at slow. Read from the database, the flop's net still
ends at the partition's antenna diode (``partition_antenna_822`` at
x = 3,690 um), which stayed on the flop's side when the hold cells split
the net, so the flop drives 800 um of wire for a diode, and both delay
cells see slow input slews.

The slow clock pins lie behind the skew repair's buffers. Read from the
database, ``eco_skew_buffer_2221030`` (``sg13g2_buf_2`` at x = 2,694 um)
drives the clock pins of four registers of the third channel port and one
of the fourth, from x = 2,604 to 2,928 um: the repair takes the early
registers of a leaf net as one group, where the slew repair groups them by
place first. The pass printed the five pins over its 0.16 ns target in
each later round, but its stage checks count slew and capacitance,
fanout and antennas, not clock pins.

The fixes are the next work: the shift pass must carry each endpoint's
functional setup budget into its hold repair, move a partition's diode
with the pin when it splits a net, and group the skew buffers' registers by
place, and the stage must fail on a functional miss and on a clock pin over
the slew limit. Both rows are in ``signoff/pending`` with these figures.

The project's checks and the hand-off
-------------------------------------

``make signoff`` then ran the project's checks on the same databases
(20 minutes in all). Floorplan targets, the reset check (22 passed), both
scan shifts (4 and 13 passed) and the alignment report (22 passed) passed.
The flat check gave 30 passed and 2 failed and the crossing report 41 and
2, both on the path above::

    func   slow    setup  68972      34       -14.830  -0.938  u_channel3/u_capture.samples_left[1]$_DFFE_PN0P_/D      FAIL
    shift  fast    hold   65007      0        0.000    0.024   u_channel3/u_registers.code_word[2]$_DFFE_PN0P_/D       pass
    slow    clk_smp   80     3.795      u_reset_generator.u_smp_reset.stage2$_DFF_PN0_/CLK             0.645  pass

The two fixes that clean_01 called for held: shift hold at the partition
inputs passed at both corners, and the ``clk_smp`` spread came to 0.645 ns
(0.714 ns in clean_01). The run ended at 19:12 UTC, 4 h 13 min after it
resumed, with ``make`` failing on the top's verdict and those two checks.

``make handoff CHANNEL_RUN=clean_02 TOP_RUN=clean_02`` then built the views
of both levels (17 minutes) and checked them: 35 passed for the channel and
43 for the top. ``make`` merged the top's base GDS again on the way, which
nothing downstream reads. Both reports were generated again on the same
databases with their generator named in the first line and are committed
in ``doc/reports/``.

After the run
-------------

Three changes to the shift pass were made and tried on this run's
databases, not in a full pass. ``flow/scripts/check_func.tcl``, which reads
a database with the functional constraints and fails on a miss, failed the
shift pass's result (``Functional setup: worst -0.522 ns at
u_channel3/smp_valid``) and passed the functional pass's (setup +0.074 ns,
hold +0.005 ns), in about 2 minutes each. ``move_partition_diodes`` moved
288 partition diodes onto their pins' nets on the final database in 2
seconds, ``partition_antenna_822`` among them, and left 3 with no partition
pin near. The skew repair's grouping by place was tried on test entries
only.

The third change bounds the shift pass's hold repair by the functional
setup budget. ``flow/scripts/func_budget.tcl`` on the functional pass's
result wrote 699 endpoints within 3 ns of functional setup (about 2
minutes), ``u_channel3/smp_valid`` among them at +2.098 ns. A scratch
session with the shift constraints, the partition inputs' 0.12 ns and
``apply_setup_budgets`` held 695 of them (4.4 s; the other four have no
path in shift), read ``u_channel3/smp_valid`` at a shift setup slack of
+1.898 ns and a hold slack of -0.252 ns, and left no setup below the
0.06 ns floor. One ``repair_timing -hold`` in the same session, with the
first version of the budgets, brought that pin to a hold slack of
+0.275 ns and left +0.720 ns of its budget, so the path kept about 0.9 ns
of functional setup where clean_02 lost 2.5 ns.
