Top sign-off 01: first whole sign-off run of the top
=====================================================

``signoff run signoff/corr_top.toml -j 6`` on the ECO variant of route 04
(``runs/top_route_03.rst``: no repair round, nets renamed only), with the
committed constraints and the channel's views from its signed-off ECO
variant. Commit ee1da02, 27 minutes.

Every check ran. Verdict SIGNOFF FAIL, for three reasons: the pending rows
of ten checks that now pass (they must be removed), the top's routed misses
below, and no ``--record`` row yet.

Passed
------

lock, design, size, structure, bench, coverage, placement, parasitics,
corners, constrained, sdc, exceptions, macros, levels, goals, and, behind a
pending row each that then had nothing to hold: equiv, crossings, grid,
routing, gatesim, power, ir, lvs, drc and rtl. Figures of the run::

    router_violations=0 drc_violations=0 ir_drop_mv=1.653 ir_drop_pct=0.138
    power_mw=285.72 (macros 253.16, clock 16.47) wire_length_um=4.4077e+06
    crossings=558 lines_percent=98.78 branches_percent=98.17
    placed_cells=45723 utilisation_pct=85.3 (macros included)

Failed
------

* slack: func setup -1.047 ns at slow on 77 endpoints
  (``u_hub.u_scheduler.grant_channel[0]`` to ``u_hub.u_power.magnitude_i[13]``);
  func hold -0.115 ns at fast (``smp_divider`` into ``scan_lockup_divider``);
  shift hold -0.820 ns at slow on 51 endpoints (configuration FIFO
  ``write_gray`` into its pointer synchronizer) and -0.317 ns at fast on 167;
  shift output hold on ``scan_out[9]`` -0.192 ns at slow.
* electrical: 293 slew and 128 capacitance misses at slow (worst 4.039 ns
  and 451.2 fF), one memory data input at 0.534 ns against 0.476 at typical,
  and ``scan_clk`` and ``scan_in[9]`` meet logic with no port buffer.
* clocks: register clock slew 263.6 ps against 150 at typical on 10 pins
  (``u_channel_port0.smp_i[1]``), and port skew of ``clk_core`` 2.967 ns
  against 0.5 at slow, from ``u_clock_generator.half_divider`` alone.
* antenna: 27 nets over the cumulative Metal3 ratio (worst 576.4 against 200).
* mutants: 25 of 30 (bar 26), as before.

Causes read from the reports
----------------------------

The setup path runs from the scheduler's grant register through the dump
multiplexer of the four channels into the power detector. Its stages are
single-drive cells on wires of 100 to 400 fF: the grant register drives
200 fF (1.08 ns), a ``buf_1`` 266 fF (1.33 ns), an ``a22oi_1`` 148 fF
(2.13 ns). No repair round had run on the routed wires.

The shift hold misses are registers of different clock domains that, in
shift, all hang from ``scan_clk``: the ``clk_fab`` tree is about 1.4 ns
shorter than ``clk_half`` at slow (1.861 against 3.631 ns mean arrival), so
a short path from a fabric register into a ``clk_half`` synchronizer misses
hold. The functional constraints never time these paths, and the flow
repairs hold with those constraints only.

The port-skew item counts the clock dividers, whose one port path is the
asynchronous assertion of ``rst_n`` (bounded with ``set_max_delay
-ignore_clock_latency``). The plan clocks them early on purpose (design
review R7), so the sign-off configuration now lists them under
``[[timing.offset]]``; ``signoff run signoff/corr_top.toml --only clocks`` on
the same database then passed port skew in every mode and corner and left
only the clock slew.

The clock slew misses are at the far end of leaf nets where the tree
builder's clusters reached across the die: ``clkbuf_4_9__f_clk_smp_root`` at
x = 1,605 um drives the channel port 1 sample registers beside it and two of
port 0's at x = 490 um, 1.1 mm away (0.323 ns at slow).

What followed: ``runs/top_route_05.rst``.
