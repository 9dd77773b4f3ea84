Top route 07: antenna repair in the ECO, and the router that stopped
====================================================================

The shift pass of the top's ECO took no antenna round after run
top_route_05, because the router's rerun after one never ended. Run
top_signoff_05 then failed the antenna check on 15 nets (worst ``net15150``,
a cumulative Metal3 ratio of 1219.9 against 200) and the electrical check on
one load (``place17621/X``, 611.9 fF against 600), both left by the last
reroute. This run reproduced the stop on the layout of top_route_06, found
where the router stood, and replaced the repair.

All tests ran the shift pass of ``flow/scripts/eco_route.tcl`` on a copy of
the ECO variant of top_route_06 with ``ECO_ROUNDS=0`` at 4 threads, so that
the only work was the round that the load left and the antenna repair after
it.

The stop
--------

The electrical round upsized the driver of the load and rerouted 2 nets and
the 40 trunk nets. The router converged (543, 9, 1 and 0 violations). The
antenna check then found the same 15 nets, and the flow's ``repair_antennas``
put in 21 diodes and moved 3 cells. The router's rerun went 928, 55 and 56
violations (shorts on Metal2, Metal3 and Metal5), then sat at 70% of its
third iteration, a guide-tile iteration, with 37 violations. After 29
minutes one thread was busy and the other seven idle. Its stack::

    drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper(drt::gcNet*, drt::gcPin*)
    drt::FlexGCWorker::Impl::init(drt::frDesign const*)
    drt::FlexDRWorker::init(drt::frDesign const*)
    drt::FlexDRWorker::main(drt::frDesign*)
    drt::FlexDR::processWorkersBatch(...)
    drt::FlexDR::guideTilesFlow(...)

The router stood in the rule checker's set-up of one worker, building the
corners of a net's pin polygons, before any routing in that worker. The log
at this verbosity names no net or region, and the binary has no symbols for
the worker's box, so the net that held it is not known. What differs from
the rounds that converged is the repair: ``repair_antennas`` places and
legalizes its diodes itself and leaves the wires of the cells that it moved,
so the router must repair shorts across the old wires in the guide tiles of
the failing nets.

The repair
----------

With ``ROUTE_ANTENNA_DIODES = 1`` (top only) the ECO places its own diodes,
in ``flow/scripts/route_repair.tcl``:

* the failing nets come from ``check_antennas``;
* each gate pin of such a net gets an ``sg13g2_antennanp`` beside it, unless
  a diode of the net stands within 3 um, since the new wires can break the
  rule at another pin of the same net (10 um in the test below, where a
  diode placed for one pin left the next pin of the net, on another branch,
  over the ratio);
* ``detailed_placement`` legalizes them, and every net whose pins changed or
  moved is routed anew, as in a repair round.

The same layout with the new repair::

    antenna round 1: 15 nets, 16 diodes, 17 nets rerouted
                     router 651, 40, 33, 1, 0 violations
    antenna round 2: 2 nets (net17726, sample_q[0]: other pins of the nets)
    antenna round 3: 1 net, 3 diodes; 0 nets left
    stage checks:    0 slew and capacitance misses, 0 fanout misses, 0 antenna nets

With a single antenna round, the first test ended with two nets over the
ratio, and the new stage check failed it as it must::

    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 2 antenna nets
    [ERROR FLW-0977] The shift pass ends with electrical or antenna misses

The reroutes took the flow's shift hold from +0.010 to -0.034 ns (fast). Each
pass of the ECO now takes up to two rounds past its last for slew,
capacitance, antennas and hold (at first in the shift pass only, see
``runs/clean_01.rst``), and then ends with a
check that fails the stage on any slew, capacitance, fanout or antenna miss
(fanout counts no diode, as sign-off's does not). The functional pass, which
the shift pass routes again, leaves antennas to it.

The channel keeps the flow's ``repair_antennas``, which converged in each of
its route and ECO stages.

Antenna values at the partitions' pins
--------------------------------------

The channel's abstract now carries, for each signal pin, the gate area of the
inputs that it reaches inside the partition (``ANTENNAGATEAREA``) and the
diffusion of its drivers and diodes (``ANTENNADIFFAREA``), read from the
kit's LEFs by ``flow/scripts/antenna_views.tcl``: 124 gate and 85 diffusion
values over 209 pins (``smp_valid``: 0.1807 um2 on Metal2). The SRAMs' LEFs
in the kit already carry them (``A_ADDR[0]``: ``ANTENNAGATEAREA 0.20085
LAYER Metal2``), and OpenROAD reads them, so no run-time copy was needed.

The abstract's writer stops on a pin that reaches a library pin without
antenna values (FLW-0981). It stopped so on the top's own abstract, at the
partitions' ``test_mode`` pins, which reach no gate inside the partition and
so carry no value; a partition pin without values now counts as none.

Not run
-------

The hung worker's region was not found. The new repair ran on this copy
only; the clean rebuild is its first full run (``runs/clean_01.rst``).
