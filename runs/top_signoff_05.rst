Top sign-off 04 and 05: the top after the second shift round
=============================================================

Both runs read the ECO variant of run top_route_06
(``runs/top_route_05.rst``) in ``build/flow/corr_top`` with the committed
constraints and the channel's views.

Run 04 was stopped after its timing checks: every setup and hold item passed,
so the pending row of ``slack`` had nothing left to hold, and the rows of
``electrical`` and ``antenna`` were written again with this layout's figures.

Run 05 is the whole run, ``signoff run signoff/corr_top.toml -j 14
--record``, at commit a13c46f with those rows; about 20 minutes::

    SIGNOFF OPEN corr_top (not signed off): 27 passed; open: mutants, antenna, electrical;
    not applicable: frozen, rebuilt, faults, record

Passed: lock, design, size, structure, bench, coverage, gatesim, equiv, rtl,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, sdc, constrained, exceptions, levels, goals. Its
figures replaced the top's rows in ``runs/signoff.csv``.

============================ ========= ========= =========
Slack (ns)                   slow      typical   fast
============================ ========= ========= =========
func setup                   +0.181    +1.795    +1.998
func hold                    +0.292    +0.126    +0.025
shift setup                  +6.203    +6.519    +6.691
shift hold                   +0.192    +0.109    +0.025
============================ ========= ========= =========

Worst setup: ``u_hub.u_scheduler.grant_channel[1]`` to
``u_hub.context_end_sample[28]`` (``clk_half``, slow). Worst func hold:
``u_adc_capture.sample_i[1]`` to ``u_channel_port0.smp_i[1]`` (fast).
Other figures::

    power_mw=285.83 (macros 253.16, clock 16.50)  ir_drop_mv=1.653 (0.138%)
    drc_violations=0 router_violations=0  wire_length_um=4.4840e+06
    placed_cells=47075 cell_area_um2=7.7251e+05
    clock_slew_ps=110.7 (typical)  port_skew_ns=1.179 (listed offsets aside)
    clock_latency_ns=3.787

Open items, each in ``signoff/pending``:

* electrical: one load of 611.9 fF against 600 at ``place17621/X``, slow,
  both modes.
* antenna: 15 nets over the cumulative Metal3 ratio (worst 1219.9 against
  200); the shift rounds took no antenna round.
* mutants: 25 of 30 (bar 26), unchanged.

Run 03 on the first shift round's layout (``runs/top_signoff_03.rst``) had
shift hold open at 130 partition inputs and three electrical misses, with 10
antenna nets.
