Channel route 02: the 480 um hub outline, sign-off and the closing ECO
=====================================================================

The channel was built again from RTL on the outline that a 480 um hub gives
(1,026.72 x 1,614.06 um, 53.0%), with ``make channel-views NUM_CORES=8`` at
commit c1740a6 and the route repair of ``runs/channel_route_01.rst``. The flow
ran through to GDS without a change of settings. A later commit touched a
shared RTL file, so ``make`` synthesized and laid out the channel a second
time, and the figures below are from that second pass, whose netlist is the
same.

=================================== ============ =========================
Stage                               Setup (ns)   Hold (ns)
=================================== ============ =========================
placement (run channel_place_05)    +0.011       -0.478 (ideal clocks)
clock tree, before its repair       -0.075       +0.030
global route, after repair          +0.010
detailed route, on its extraction   +0.059
GDS, ``make channel-views`` (slow)  +0.348       +0.040 (fast)
=================================== ============ =========================

Global routing had no overflow (Metal2 60.1%, Metal3 44.6%, Metal4 45.1%,
Metal5 8.5%), and detailed routing ended with no violation after two antenna
rounds. The route stage took 33 minutes with eight threads.

Sign-off
--------

The whole run (``signoff run signoff/corr_channel.toml -j 5``) passed 25
checks, DRC, LVS, antenna, IR drop and the clocks among them. It failed
slack, electrical and record, and gatesim only on its stale pending row::

    FAIL  electrical   13 of 19 items passed
          fail slew/func/slow_1p08V_125C: 12 pins over; worst g_correlator[21].u_correlator.sum_i[47]$_DFF_P_/D 2.894 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 4 pins over; worst input7081/X 335.9 fF (at most 300), u_accumulate.u_memory_q.u_macro/B_DOUT[0] 76.08 fF (at most 64)
    FAIL  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.073586 ns, u_carrier.negative_i[2]$_SDFFCE_PN0P_/Q to g_correlator[4].u_correlator.sum_i[49]$_DFF_P_/D

The setup miss ends in an ``sg13g2_o21ai_1`` that drives 100 fF to the
correlator's flop, behind an ``sg13g2_buf_1`` fanout buffer with 194 fF. The
flow's own extraction is nominal, and the flow's timing (+0.348 ns) does not
scale it. Sign-off scales the capacitance by 1.12 at the slow corner.

Closing ECO
-----------

``make channel-eco`` (``flow/scripts/eco_route.tcl``) works on the routed
database. It extracts the wires in a session of its own and scales them as
sign-off does. With that it read the same -0.074 ns and the same 16 slew and
capacitance misses. Each round upsizes the drivers on the misses, puts an
``sg13g2_buf_4`` beside a driver that has no larger size, gives a memory
output its own buffer, repairs hold with a margin of 0.03 ns, legalizes and
routes the touched nets again::

    [INFO FLW-0971] Worst setup -0.074 ns, worst hold 0.028 ns, 16 slew and capacitance violations
    [INFO FLW-0972] Round 1 pass 1 changed 26 cells
    [INFO FLW-0961] Rerouting 122 nets after repair
    [INFO FLW-0971] Worst setup 0.057 ns, worst hold 0.031 ns, 1 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.062 ns, worst hold 0.031 ns, 1 slew and capacitance violations
    [INFO FLW-0971] Worst setup 0.062 ns, worst hold 0.031 ns, 0 slew and capacitance violations

The result is the flow variant ``eco``, which gets the flow's metal fill,
final report and GDS. The views for the top are written from it, one corner
a session: setup +0.459 ns at slow, hold +0.042 ns at fast. Its cell area is
979,598 um2 (60% of the core).

One miss remained after rounds 1 and 2 and was gone after round 3. The log
of those rounds did not name its pin, so the cause was not read, and the
script now prints each miss. The script's last step also stopped with a Tcl error
after the database had been written, because the script was edited while it
ran. The database and its SDC were complete, and the variant's report and
GDS were built from them.
