Clean 02b: the top's shift pass again, with its fixes
=====================================================

Run clean_02 (``runs/clean_02.rst``) built both levels from a clean
checkout with ``make signoff`` at 10 threads, and its top failed sign-off
on one functional setup path and five clock pins, both left by the ECO's
shift pass. Run clean_02b is the same chain of builds, resumed in the same
folder at commit 7b7283b: ``eco/5_route_shift.odb`` was deleted from the
top's results and ``make signoff`` rebuilt every target downstream of it.
Every stage before the shift pass kept its clean_02 database: the channel
(commit 8e93412), the top through detailed routing (8e93412) and the top's
functional ECO pass (835706f). Between those commits and 7b7283b the
scripts that those stages read did not change; the ECO scripts did, in the
ways listed under "After the run" in ``runs/clean_02.rst``, and the
functional pass of clean_02 ran without them (below, "What the run does
not show").

Stages
------

=================== ================= ========================================
Stage               Wall time         Notes
=================== ================= ========================================
functional budget   2 min             ``flow/scripts/func_budget.tcl`` on the
                                      functional pass's result: 699
                                      endpoints within 3 ns of functional
                                      setup
ECO, shift          1 h 7 min         five rounds, as below
functional check    1 min             ``flow/scripts/check_func.tcl``: setup
                                      +0.081 ns, hold +0.010 ns
fill, report, GDS   3 min             flow variant ``eco``
top sign-off        23 min            ``make signoff-top``: SIGNOFF FAIL on
                                      the two pending rows alone (below)
own checks          18 min            all pass
top sign-off again  30 min            commit 8466c75, the two rows removed:
                                      SIGNOFF OPEN on mutants alone
own checks again    22 min            the same outcome and figures
=================== ================= ========================================

``build/flow/stages.log`` holds the end of each stage with its thread count
(10) and commit. The machine was the one of clean_02.

The shift pass
--------------

The pass held the setup of 695 of the 699 endpoints to their functional
slack less 0.2 ns, and no less than 0.06 ns (the other four have no path
in the shift constraints), then ran five rounds::

    [INFO FLW-0981] Setup of 695 endpoints held to their functional slack less 0.2 ns
    round 0: Worst setup 0.060 ns, worst hold -0.581 ns, 0 slew and capacitance violations, 20 register clock pins over 0.16 ns, clk_smp spread 0.636 ns
    round 1: Worst setup -0.061 ns, worst hold -0.195 ns, 5 slew and capacitance violations, 4 pins over, spread 0.789 ns
    round 2: Worst setup 0.068 ns, worst hold -0.027 ns, 0 slew and capacitance violations, 0 pins over, spread 0.696 ns
    round 3: Worst setup 0.068 ns, worst hold 0.030 ns, 1 slew and capacitance violations, 0 pins over, spread 0.600 ns
    round 4: Worst setup 0.068 ns, worst hold -0.006 ns, 0 slew and capacitance violations, 0 pins over, spread 0.600 ns
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

Setup here is that of the shift constraints with the budgets, and hold is
read with the partition inputs' 0.12 ns of uncertainty. Hold repair put in
317, 61 and 7 buffers. After the first hold repair the pass moved 277
partition antenna diodes onto their pins' nets and left 3 with no
partition pin near; 6 more moved after the third. The antenna rounds
placed 68, 2 and 3 diodes. The slew repair gave 11 groups of register clock
pins a buffer of their own in round 0, and the skew repair brought the
``clk_smp`` spread from 0.789 ns to 0.600 ns with buffers in front of
groups of early registers within 60 um of each other. Against clean_02's
shift pass: 318, 76, 8 and 6 hold buffers, a spread of 0.657 ns, and five
clock pins over 0.16 ns left.

The functional check read the pass's result with the functional
constraints::

    [INFO FLW-0996] Functional setup: worst 0.081 ns at u_hub.context_end_sample[28]$_DFFE_PP_/D
    [INFO FLW-0996] Functional hold: worst 0.010 ns at u_hub.i_q[0]$_DFF_P_/D

It had read -0.522 ns at ``u_channel3/smp_valid`` on clean_02's shift
result.

Top sign-off
------------

``make signoff`` ran ``signoff run signoff/corr_top.toml -j 10 --record``
on the ECO variant's GDS::

    FAIL  slack   fail pending/*: nothing fails under the pending row corr_top:slack: remove the row
    FAIL  clocks  fail pending/*: nothing fails under the pending row corr_top:clocks: remove the row
    OPEN  mutants 25 of 30 caught, under its pending row
    SIGNOFF FAIL corr_top (not signed off): 26 passed; failed: slack, clocks; open: mutants

Both rows were removed (commit 8466c75), together with the flat and
crossing rows after the own checks passed, and the top's sign-off ran
again through ``make signoff`` on the same GDS (its status file deleted;
30 minutes, beside the top's release run)::

    SIGNOFF OPEN corr_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
    setup_slack_ns=0.22337 hold_slack_ns=0.030529 power_mw=285.74 wire_length_um=4.6571e+06
    cell_area_um2=7.6957e+05 die_area_um2=9.1135e+06 die_aspect=1.998

The worst functional setup is a ``clk_core`` to ``clk_half`` path in the
hub, on which the shift pass put three hold cells within its budget::

    u_hub.u_scheduler.grant_channel[0]$_DFFE_PN0P_/Q
    ...
    _39709_/Y (sg13g2_nand2_1)                               14.8392
    hold20402/X (sg13g2_dlygate4sd3_1)            +0.6769   15.5161
    _39710_/Y (sg13g2_nand3_1)                              15.5913
    hold20403/X (sg13g2_dlygate4sd3_1)            +0.6515   16.2428
    _39712_/Y (sg13g2_nand2_1)                              16.3414
    hold20404/X (sg13g2_dlygate4sd3_1)            +0.6392   16.9806
    u_hub.context_end_sample[28]$_DFFE_PP_/D                16.9808
    data required time                                      17.2041
    slack                                                    0.2234

The channel ports' ``smp_valid`` paths, which failed in clean_02, now have
+0.828 ns (``u_channel1/smp_valid``, three hold cells, 1.9 ns), +1.121 ns
(``u_channel0``) and +1.136 ns (``u_channel2``) at the slow corner, and
``u_channel3/smp_valid`` is not among the worst of its group. Sign-off's
other figures:

* hold: +0.0305 ns (``shift``, fast, ``u_fabric_interface.u_config_fifo``
  to ``u_config_decoder.entry_word[7]``); ``func`` hold +0.086 ns at fast.
* clock slew: 92.013 ps at the typical corner (at most 150), 0 of 5,667
  register clock pins over, in both modes.
* electrical: 0 pins over in slew, capacitance and fanout; antenna: 0 nets.
* IR drop: 1.52 mV on VDD and 1.65 mV on VSS (0.138%), both at
  ``u_channel3``.
* power 285.7 mW (``test=workload``, typical).
* mutants: 25 of 30 in the all-modules draw (bar 26), 16 of 20 in
  control, the same survivors as before (2, 11, 18, 29, 32), under its
  pending row.

=========================== ============ ============ ============ ============
Figure                      Hand-built   clean_01     clean_02     clean_02b
=========================== ============ ============ ============ ============
setup, slow (ns)            +0.181       +0.585       -0.398       +0.223
hold, fast (ns)             +0.025       +0.021       +0.016       +0.031
clock slew, typical (ps)    under 150    328.79       198.63       92.01
``clk_half`` skew, slow (ns) 0.674       (not read)   0.644        0.629
power (mW)                  285.8        285.9        285.8        285.7
=========================== ============ ============ ============ ============

The project's checks
--------------------

``make signoff`` ran the project's checks on the same databases after the
first sign-off (18 minutes). All passed:

* floorplan targets: 0 failures at both levels.
* reset check: 22 passed. Scan shift: 4 passed (channel) and 13 passed (top).
* flat timing, 32 passed and 0 failed::

    func   fast    setup  68972      0        0.000  2.062  u_reset_generator.u_smp_reset.stage1$_DFF_PN0_/SCD      pass
    func   fast    hold   68872      0        0.000  0.031  u_channel0/u_accumulate.u_memory_i.u_macro/A_DIN[2]     pass
    func   slow    setup  68972      0        0.000  0.177  u_channel0/u_snapshot.read_i[8]$_DFFE_PP_/D             pass
    func   slow    hold   68872      0        0.000  0.146  u_channel2/u_code.u_code_memory.u_macro/A_DIN[16]       pass
    shift  fast    hold   65007      0        0.000  0.030  u_config_decoder.entry_word[7]$_DFFE_PN0P_/D            pass
    shift  slow    hold   65007      0        0.000  0.050  u_config_decoder.entry_word[13]$_DFFE_PN0P_/D           pass

* crossings: every group timed, none cut; ``clk_smp`` to ``clk_core``
  setup +0.413 ns at slow (-0.938 ns in clean_02), the worst hold
  +0.385 ns (``clk_half`` to ``clk_core``, fast).
* clocks at slow: insertion ``clk_core`` 3.700 ns, ``clk_half`` 3.748 ns,
  ``clk_smp`` 3.803 ns, ``clk_fab`` 2.146 ns (limit 5.1 ns); skew 0.596,
  0.629, 0.587 and 0.172 ns (limit 0.7 ns).
* crossing report: 43 passed, 0 failed. Alignment report: 22 passed, 0
  failed; ``clk_half`` +0.260 ns (slow) and -0.073 ns (fast), ``clk_smp``
  +0.229 and -0.251 ns, against 0.7 ns.

After the second sign-off, ``make signoff`` at 8466c75 ran the same checks
again (22 minutes, beside the top's release run) with the same outcome and
the same figures to the picosecond, and the committed reports in
``doc/reports/`` are from that pass. The old recipe of the ``signoff``
target ended with exit status 0, since it accepted an OPEN verdict with
exit status 0; the target now fails unless both levels say SIGNOFF PASS.

What the run does not show
--------------------------

The functional pass that this shift pass started from ran at commit
835706f, before ``move_partition_diodes`` joined its hold repair and before
its stage check counted register clock pins over the slew limit. A
``make signoff`` from a clean checkout at 8466c75 runs the functional pass
with both and could give another database. That chain (the top's whole
ECO again from clean_02's routed top, at 8466c75) was started after this
run and had not ended when this record was written.

Release runs
------------

``signoff run signoff/corr_top.toml --release -j 4 --out
build/release/corr_top`` ran on the same build at 8466c75 (48 minutes,
beside the second sign-off)::

    FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    FAIL  levels   fail corr_channel: build/release/corr_channel/report.json says FAIL
    SIGNOFF FAIL corr_top (not signed off): 28 passed; failed: mutants, levels

At a release a pending row holds nothing, so the top's mutants fail where
the normal run leaves them open; ``levels`` reads the channel's release
run of clean_02 (``runs/clean_02.rst``, "Channel release"), which failed on
its control mutants alone (12 of 20 with the channel's own bench, against
14). Every other check passed. Release 1.0 is therefore not made.
