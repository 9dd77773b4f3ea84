Clean 04b: the top's ECO again, with the clock dividers' outputs held
=====================================================================

Run clean_04 (``runs/clean_04.rst``) failed the project's flat timing,
crossing and alignment checks on a ``clk_smp`` tree that reached the
channel ports' registers 0.57 ns later than in clean_03. Run clean_04b
finds the cause, fixes it in the ECO scripts (c4f149f) and builds the
top's whole ECO again, functional and shift passes, from clean_04's routed
top in the same folder at 10 threads, then the top's GDS, its sign-off and
the project's checks (``make signoff``, which found the channel's stages
and sign-off up to date). The channel's figures stay clean_04's: the
commit changes nothing that its stages read (the new procedures act only
where the top's ECO recipes name the clock mux pins).

The cause
---------

The clock path of ``clk_smp`` in clean_04's final database, at slow with
that corner alone (``report_checks -format full_clock_expanded``)::

    0.377 ^ u_clock_generator.smp_divider$_DFFE_PN0N_/CLK (sg13g2_sdfrbpq_2)
    0.750 ^ u_clock_generator.smp_divider$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_2)
    1.352 ^ hold21084/X (sg13g2_dlygate4sd3_1)
    1.989 ^ hold20360/X (sg13g2_dlygate4sd3_1)
    2.207 ^ eco_buffer_7419911/X (sg13g2_buf_8)
    2.797 ^ u_clock_generator.u_smp_mux.u_cell/X (sg13g2_mux2_2)

Two of the resizer's hold cells stood between the divider and the clock
mux where the ``clk_smp`` tree starts: ``hold20360`` from the functional
pass's first round and ``hold21084`` from the shift pass's second. Both
mended hold at ``scan_lockup_divider/D``, the lockup latch that follows the
dividers in the scan chain and sits on the divider's output net; in shift
mode that net carries no clock, and after the electrical repair had put
``eco_buffer_7419911`` behind the divider the net had a single load, so
the resizer's cell delayed every load behind it, the clock mux too. At
slow the two cells delayed the whole ``clk_smp`` tree by 1.24 ns; with
them taken out of that database the ports' ``clk_smp`` registers read
2.60 to 3.20 ns, 0.43 to 0.91 ns before their partners.

The fix (c4f149f)
-----------------

* Both ECO passes hold the nets from each divider to its clock mux
  (``u_smp_mux`` and ``u_half_mux`` inputs A0, through buffers and delay
  cells) while they repair hold, so that the resizer's cells go on the data
  branches behind them, and the pass fails (FLW-0978) on a delay cell left
  there. On clean_04's final database that check fails::

      [ERROR FLW-0978] Delay cells between a clock divider and its mux: hold20360, hold21084

* The functional pass's main rounds then put delay cells in front of the
  ``clk_smp`` root buffer until the ports' ``clk_smp`` registers, midway
  between the earliest and the latest, lie within 0.3 ns of the partitions'
  registers (the partitions' clock pins plus the slow view's clock tree
  latency), as the clock tree stage does from the placement's estimate.
  The edges are measured in a session with the slow corner alone: with
  both corners loaded, the divided clock took the fast corner's latency up
  to its mux at slow too (1.151 ns at both corners; ``clk_smp`` at
  ``u_channel_port0.smp_q[1]`` read 2.779 ns against 3.195 ns alone).

Stages
------

=================== ============= ======= ============================================
Stage               Wall time     Commit  Notes
=================== ============= ======= ============================================
ECO, functional     1 h 3 min     c4f149f setup +0.111 ns, hold +0.027 ns, four rounds
functional budget   1 min         c4f149f 672 endpoints held (clean_04: 2,064)
ECO, shift          1 h 39 min    c4f149f four rounds, hold +0.053 ns, spread 0.614 ns
functional check    1 min         c4f149f setup +0.315 ns, hold +0.027 ns
top GDS (``eco``)   2 min         c4f149f
top sign-off        21 min        c4f149f SIGNOFF OPEN on mutants alone
project's checks    11 min        c4f149f all pass
=================== ============= ======= ============================================

The functional pass
-------------------

Its log (``eco.log``) read::

    [INFO FLW-0971] Worst setup -1.673 ns, worst hold -1.142 ns, 343 slew and capacitance violations
    [INFO FLW-0948] clk_smp registers u_channel_port* at 3.562 ns and partition registers at 3.367 ns (slow, measured alone) after 2 delay cells added and 0 removed at clk_smp_root_buffer
    [INFO RSZ-0032] Inserted 296 hold buffers.
    [INFO FLW-0971] Worst setup -0.170 ns, worst hold -0.072 ns, 56 slew and capacitance violations
    [INFO FLW-0948] clk_smp registers u_channel_port* at 3.431 ns and partition registers at 3.369 ns (slow, measured alone) after 0 delay cells added and 1 removed at clk_smp_root_buffer
    [INFO RSZ-0032] Inserted 54 hold buffers.
    [INFO FLW-0971] Worst setup 0.177 ns, worst hold -0.024 ns, 12 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.122 ns, worst hold -0.030 ns, 2 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.111 ns, worst hold 0.027 ns, 0 slew and capacitance violations
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

In the first round the alignment measured the ports on the extraction of
the routed top with the new buffers unextracted and put in two cells; the
second round, on the new extraction, took one out. The resizer's hold
repair in the first round began at ``scan_lockup_divider/D`` (-0.687 ns)
and put 296 cells, against 355 in clean_04.

At the end of the pass, at slow with that corner alone, the ports'
``clk_smp`` registers read 3.53 to 3.72 ns (``u_channel_port0``), 3.26 to
3.46, 3.19 to 3.32 and 3.21 to 3.37 ns, against 4.30 to 4.38, 4.01 to 4.20,
3.78 to 4.15 and 3.80 to 4.19 ns on clean_04's final database.

The shift pass
--------------

Four rounds, each with up to three antenna rounds of the router, took
1 h 39 min (clean_04: three rounds, 27 min). Its log::

    [INFO FLW-0981] Setup of 672 endpoints held to their functional slack less 0.2 ns
    [INFO FLW-0971] Worst setup 0.060 ns, worst hold -0.547 ns, 0 slew and capacitance violations
    [INFO FLW-0990] Clock below u_clock_generator.u_smp_mux.u_cell/X: 80 registers, spread 0.669 ns at slow
    [INFO RSZ-0032] Inserted 349 hold buffers.
    [INFO FLW-0971] Worst setup -0.160 ns, worst hold -0.063 ns, 8 slew and capacitance violations
    [INFO FLW-0990] Clock below u_clock_generator.u_smp_mux.u_cell/X: 80 registers, spread 0.663 ns at slow
    [INFO RSZ-0032] Inserted 18 hold buffers.
    [INFO FLW-0971] Worst setup 0.154 ns, worst hold -0.094 ns, 0 slew and capacitance violations
    [INFO RSZ-0032] Inserted 47 hold buffers.
    [INFO FLW-0971] Worst setup 0.154 ns, worst hold -0.068 ns, 0 slew and capacitance violations
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0971] Worst setup 0.154 ns, worst hold 0.053 ns, 0 slew and capacitance violations
    [INFO FLW-0990] Clock below u_clock_generator.u_smp_mux.u_cell/X: 80 registers, spread 0.614 ns at slow
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit

The second round's skew repair put ten buffers in front of 45 early
``clk_smp`` registers at the west edge, as in clean_04. The stage's new
check found no delay cell between a divider and its mux. The functional
check after it (``eco_func_check.log``)::

    [INFO FLW-0996] Functional setup: worst 0.315 ns at u_hub.q_q[21]$_DFF_P_/D
    [INFO FLW-0996] Functional hold: worst 0.027 ns at u_hub.lag_q[25]$_DFF_P_/D

Top sign-off
------------

``signoff run signoff/corr_top.toml -j 10 --record`` (c4f149f)::

    OPEN  mutants      1 of 2 items passed, 1017 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside); ... [open: tool: ...]
    figures: ... cell_area_um2=7.6755e+05 wire_length_um=4.5317e+06 power_mw=285.97 period_ns=7.1428 setup_slack_ns=0.51288 hold_slack_ns=0.052784 timed_endpoints=26734 ... die_aspect=1.998
    SIGNOFF OPEN corr_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

Clock slew 101.33 ps at typical (at ``scan_lockup_8_half/GATE_N``, limit
150), IR drop 1.52 mV on VDD and 1.65 mV on VSS (0.138 %). The mutants
stay open under their ``tool:`` row (``runs/top_mutants_01.rst``).

========================== ========== ========== ========== ==========
Figure                     Hand-built clean_03   clean_04   clean_04b
========================== ========== ========== ========== ==========
setup (ns)                 +0.181     +0.220     +0.265     +0.513
hold (ns, fast)            +0.025     +0.053     +0.038     +0.053
``clk_half`` skew (ns)     0.674      0.631      0.644      0.665
clock slew (ps, typical)   --         88.6       106.2      101.3
power (mW)                 --         285.8      286.0      286.0
cell area (um2)            --         768,536    770,984    767,550
========================== ========== ========== ========== ==========

The skews are the project's flat check's at slow. The setup margin grew
because the ``clk_smp`` to ``clk_core`` paths out of the ports, which bound
it in clean_03 and clean_04, now start about 0.4 ns before their capture.

The project's checks
--------------------

The rest of ``make signoff`` on the same databases (11 minutes)::

    signoff: floorplan, utilization and scan targets      0 failures (both levels)
    signoff: reset check                                  22 passed, 0 failed
    signoff: scan shift of corr_channel                   4 passed, 0 failed
    signoff: scan shift of corr_top                       13 passed, 0 failed
    signoff: timing across the levels                     32 passed, 0 failed
    signoff: crossing and alignment reports               43 passed, 0 failed; 22 passed, 0 failed

Flat timing (``scripts/timing_checks.py``)::

    func   slow    setup  68973      0        0.000  0.193  u_channel0/g_correlator[22].u_correlator.sum_q[50]$_DFF_P_/D  pass
    func   fast    hold   68872      0        0.000  0.032  u_channel1/u_accumulate.u_memory_i.u_macro/A_DIN[4]           pass
    shift  fast    hold   65007      0        0.000  0.032  u_channel0/u_accumulate.u_memory_i.u_macro/A_DIN[4]           pass
    shift  slow    hold   65007      0        0.000  0.107  scan_out[9]                                                   pass

Clock insertion and skew at slow: ``clk_core`` 3.823 / 0.655 ns,
``clk_half`` 3.764 / 0.665 ns, ``clk_smp`` 3.747 / 0.597 ns, ``clk_fab``
1.890 / 0.320 ns (limits 5.1 and 0.7 ns). Crossings: worst setup +1.036 ns
(``clk_core`` to ``clk_half``, slow), worst hold +0.294 ns (``clk_smp`` to
``clk_core``, fast). Alignment: ``clk_smp`` -0.366 ns at slow and
-0.234 ns at fast (``u_channel_port2.smp_q[0]`` against
``u_channel2/u_capture.sample_q[0]``), ``clk_half`` -0.198 and -0.187 ns.
Both reports are committed in ``doc/reports/``.

What the run does not show
--------------------------

* The run is not one chain from an empty folder: the top's ECO, GDS and
  sign-off were built again at c4f149f on clean_04's routed top, whose
  stages (and the channel's) ran at ce07662. c4f149f changes only the ECO
  scripts and the top's ECO recipes.
* The flow's own clock tree and route stages do not hold the divider nets;
  in clean_04 they left no cell there, which the ECO's stage check would
  have caught after the ECO only.
* The shift pass took four rounds and 1 h 39 min against clean_04's 27
  min; its second round's reroute took most of it.
* The top's mutants stay open under their ``tool:`` row, so ``make
  signoff`` fails on the top's verdict.
* ``--release`` was not run on clean_04b. ``make handoff
  CHANNEL_RUN=clean_04 TOP_RUN=clean_04b`` was, after the sign-off: the
  channel's views passed 35 of 35 checks and the top's 43 of 43, with
  ``adc_clk`` through the view within 0.037 ns of the database (slow,
  fall; rise 3.181 to 3.546 ns after the ``clk_core`` edge on the
  database, against 3.102 to 3.451 ns in clean_02b). The integration
  notes still quote clean_02b's figures.

The top's figures in ``runs/signoff.csv`` are clean_04b's, which its
sign-off wrote with ``--record``; the channel's are clean_04's.
