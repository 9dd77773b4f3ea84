Top placement 06: fewer fences, timing-driven placement
=======================================================

Global routing of run top_cts_04 overflowed in columns at the edges of the
loop engine's and the FIFOs' fences (``runs/top_route_02.rst``). Each trial
below placed the top again from the same synthesis on the ECO channel's
views, with ``make place`` in a work folder of its own and one fence set
(``TOP_FENCES``). Each was judged by the congestion probe
(``flow/scripts/top_congestion_probe.tcl``, one global route without rip-up
rounds) and by ``flow/scripts/report_place.tcl`` at the slow corner.

===== ================================== ======== ============ ========== ===========
Run   Fences                             Timing   Probe        Setup (ns) Hold (ns)
                                         driven   overflow
===== ================================== ======== ============ ========== ===========
14    SW corner, FIFOs, loop engine      no       15,635       -0.342     +0.315
A     SW corner                          no       1,332        -6.223     +0.063
B     SW corner, FIFOs                   no       18,668       -0.110     +0.174
D     SW corner, FIFOs at 18%            no       34,760       -2.099     +0.044
E     none                               yes      304          +0.511     -0.470
F     SW corner                          yes      46           +0.477     +0.111
G     SW corner, FIFOs                   yes      8,204        +0.052     +0.101
===== ================================== ======== ============ ========== ===========

The FIFO fence causes most of the overflow, and widening it made things
worse. Without the fences, the timing-driven placer no longer stops in its
buffering pass (RSZ-2008 in ``runs/top_place_03.rst``), and its placement
meets setup without them. Run A, without
fences and without timing weights, left the configuration FIFO's storage
spread from the ``cfg_valid`` pin, and missed by 6.2 ns.

Run F is the flow's setting now: only the SW corner's clock generator,
reset synchronizers and ADC capture are fenced, and placement is
timing-driven. Its probe reads::

    Metal2          300356   ...   0 /  0
    Total          2462819        580817           23.58%             3 /  0 / 46

In run F the 5th to 95th percentile of the FIFOs' cells spans x = 1,090 to
4,209 um, with the median at 2,853 um, east of the middle channel's mouth
(x = 2,134 um), rather than in a column below it as the plan has them. The
clock generator lies at x = 92 to 109 um and the ADC capture at x = 60 to
103 um, both at the SW corner.

Not checked here: the trials' clock trees and routes. Run E's hold figure
is with ideal clocks.
