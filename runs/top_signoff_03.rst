Top sign-off 02 and 03: the repaired top
=========================================

Both runs read the ECO variant of run top_route_05 in ``build/flow/corr_top``
with the committed constraints and the channel's views.

Run 02 (``signoff run signoff/corr_top.toml -j 12 --record`` at commit
6a1f0c8) was stopped after its timing checks, since one item of ``clocks``
failed without a pending row: port skew of ``scan_clk`` in shift at slow,
1.2165 ns against 1.2, on the eight ADC capture registers
(``u_adc_capture.sample_q[1]`` at 2.083 ns, mean 3.299 ns). Those registers
hang on the ``clk_smp`` branch that ``adc_clk`` leaves from (design review
R12), so they are listed under ``[[timing.offset]]`` beside the dividers
(commit b788967).

Run 03 is the whole run, ``signoff run signoff/corr_top.toml -j 14
--record``, at commit b788967 with the pending rows of this commit; 21
minutes. Verdict::

    SIGNOFF OPEN corr_top (not signed off): 26 passed; open: mutants, antenna, slack, electrical;
    not applicable: frozen, rebuilt, faults, record

Passed: lock, design, size, structure, bench, coverage, gatesim, equiv, rtl,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions, levels, goals. Its figures
went to ``runs/signoff.csv``.

============================ ========= ========= =========
Slack (ns)                   slow      typical   fast
============================ ========= ========= =========
func setup                   +0.180    +1.768    +1.974
func hold                    +0.177    +0.070    +0.008
shift setup                  +6.202    +6.518    +6.691
shift hold                   -0.042    -0.116    -0.159
============================ ========= ========= =========

The worst setup path is ``u_hub.u_scheduler.grant_channel[1]`` to
``u_hub.context_end_sample[28]`` (``clk_half``). Other figures::

    power_mw=285.81 (macros 253.16, clock 16.50)  ir_drop_mv=1.653 (0.138%)
    drc_violations=0 router_violations=0  wire_length_um=4.4687e+06
    placed_cells=46918 cell_area_um2=7.6994e+05
    clock_slew_ps=111.3 (typical; 263.6 in run top_signoff_01)
    port_skew_ns=1.182 (listed offsets aside)

Open items, each in ``signoff/pending``:

* slack: shift hold misses 130 endpoints at fast, 54 at typical and 3 at
  slow, all input pins of the partitions (at fast: ``nco_code`` 52,
  ``nco_carrier`` 27, ``reg_addr`` 18, ``smp_q`` 10, ``smp_i`` 9,
  ``reg_wdata`` 8, ``reg_valid`` 4, ``smp_valid`` 2); and the output
  ``wav_valid`` misses its shift hold by 0.009 ns at fast.
* electrical: two slews at slow of 2.513 and 2.512 ns against 2.507, and one
  load of 315.2 fF against 300, in both modes.
* antenna: 10 nets over the cumulative Metal3 ratio (worst 1219.9 against
  200); the shift pass took no antenna round.
* mutants: 25 of 30 (bar 26), unchanged.
