Top route 05: the closing ECO on the routed top
================================================

The routed top of route 04 (``runs/top_route_03.rst``) went through the
ECO stage with repair rounds, in a work folder of its own with the committed
configuration and 8 threads, then to the flow's fill, final report and GDS,
and was copied into ``build/flow/corr_top``. The stage is two passes of
``flow/scripts/eco_route.tcl`` (``flow/README.rst``, top clock trees and
routing).

Functional pass, two rounds
---------------------------

Each round reads the routed wires (extraction in a session of its own, the
capacitance scaled by 1.12 and 0.88), repairs, and routes the changed nets
again with one antenna round::

    round 0: Worst setup -1.047 ns, worst hold -0.723 ns, 422 slew and capacitance violations
             Port scan_clk buffered by sg13g2_buf_8; port scan_in[9] buffered by sg13g2_buf_4
             passes changed 376, 157, 26 and 26 cells; 205 hold endpoints, 338 hold buffers
             rerouted 3,089 nets; 78 antenna nets, one repair round, 12 left
    round 1: Worst setup -0.504 ns, worst hold -0.215 ns, 28 slew and capacitance violations
             passes changed 30, 10, 1 and 1 cells; 236 hold endpoints, 238 hold buffers
             rerouted 1,169 nets; 38 antenna nets, one repair round, 4 left
    round 2: Worst setup -0.315 ns, worst hold 0.014 ns, 2 slew and capacitance violations

The pass took 72 minutes. The hub's setup path of run top_signoff_01
(``grant_channel`` into the power detector, -1.047 ns) was mended in the
first round, where single-drive stages on long wires were upsized or got a
buffer beside them (+0.059 ns on the placement of that round, before the
reroute). The worst setup slack that the flow's session prints after it is a
recovery path from the core reset synchronizer into the ``clk_smp`` reset
synchronizer: the flow times both corners in one session, and its capture
clock path there takes the fast corner's delays (a mux at 0.099 ns where the
launch path has 0.279 ns). Sign-off, one session a corner, reads that path at
+0.819 ns. The two misses left are output capacitance of
``u_hub.i_q[54]`` (0.32 pF against 0.30) and ``u_hub.u_engine.nco_code[106]``.

A first start of this pass stopped when antenna repair tried to put a diode
on ``clk_core_trunk_west_net``, which the clock tree marks as not to be
touched (ODB-0373). Antenna repair now lifts that mark for its round.

The functional pass cut three clock trunks
------------------------------------------

The shift pass that followed stopped three times in the detailed router's
connectivity check (DRT-0206) on ``clk_core_trunk_root_net``,
``clk_core_trunk_east_net`` and ``clk_half_trunk_east_net``. The result of
the functional pass already had them open: ``clk_core_trunk_root_net`` ends
its Metal5 run at x = 554.4 um, short of ``clk_core_trunk_1`` at 782.9 um,
where route 04 ran it through::

    route 04:        NEW Metal5 ( 540000 440160 200 ) ( 782880 * 200 )
    functional pass: NEW Metal5 ( 554400 440160 200 )

The router's repair around the new cells had rerouted a stretch of these
trunks, which have a non-default rule, and reported no violation. Holding the
tree's cells in place and watching for moved guides changed nothing (no guide
moved). Every ECO round at the top now routes the 40 nets with a
non-default rule anew (``ROUTE_REROUTE_NDR``); the functional pass above ran
before that setting, so a rebuild from the committed files routes the trunks
anew in its functional rounds as well.

Shift pass, one round
---------------------

The pass reads the functional pass's result with the shift constraints,
holds the tree's 1,041 cells in place, and takes no antenna round::

    round 0: Worst setup 6.203 ns, worst hold -0.774 ns, 2 slew and capacitance violations
             14 register clock pins with a slew over 0.16 ns
             five leaf groups get a buffer of their own, e.g.
             clknet_4_9__leaf_clk_smp_root: 2 pins over 0.160 ns (worst 0.237) get a buffer at (495.1, 391.5)
             49 hold endpoints, 127 hold buffers; rerouted 581 nets and the 40 trunk nets
             detailed route 2,426 -> 285 -> 277 -> 3 -> 0 violations; 10 antenna nets left
    round 1: Worst setup 6.202 ns, worst hold -0.159 ns, 3 slew and capacitance violations
             0 register clock pins with a slew over 0.16 ns

An earlier start with one antenna round got through the reroute, then ran
the router's rerun with a single worker busy for over 25 minutes at 80% of
its third iteration, and was stopped.

The flow variant ``eco`` then got its fill, final report and GDS (121.5 MB,
4 minutes at 8 threads), was copied into ``build/flow/corr_top`` and signed
off as run top_signoff_03 (``runs/top_signoff_03.rst``). Its shift hold
missed at 130 partition input pins, -0.159 ns at fast: the first shift
round's own reroute, which routed the clock trunks anew, had moved them.

Run top_route_06: the shift pass's second round
-----------------------------------------------

The same pass ran again for one round, in a session of its own, from the
first round's result (commit a13c46f's scripts, 8 threads). That is the
sequence of a pass of two rounds, which ``TOP_ECO_SHIFT_ROUNDS`` now gives,
but for two details: the new session holds the six cells that the first
round added to the clock tree in place as well, and reads the shift
constraints again, so their port budgets count from the new tree::

    round 0: Worst setup 6.202 ns, worst hold -0.159 ns, 3 slew and capacitance violations
             0 register clock pins with a slew over 0.16 ns
             156 hold endpoints, 156 hold buffers; rerouted 345 nets and the 40 trunk nets
             detailed route 2,112 -> 122 -> 101 -> 0 violations; 15 antenna nets left
    round 1: Worst setup 6.203 ns, worst hold 0.025 ns, 1 slew and capacitance violations

No delay cell was needed: the resizer's own hold repair mended every
partition input. Fill, final report and GDS (121.6 MB) followed, and the
result replaced run 05's in ``build/flow/corr_top``. Its sign-off:
``runs/top_signoff_05.rst``.

Next
----

* One more electrical round after the last reroute (one load of 611.9 fF
  against 600 is left).
* An antenna round whose router rerun is bounded in time (15 nets are left).
