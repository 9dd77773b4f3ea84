Top route 03: first routed top
==============================

The placement of run top_place_16 and the clock tree of run top_cts_05 went
to the flow's route stage (``make top-gds NUM_CORES=12``, commit 6105c8c).

Global route
------------

Global routing had no overflow, in 25 s, with the whole of Metal3 and Metal5
and a reserve of half of Metal2 and 15% of Metal4::

    Total          2462819        602645           24.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5271292 um

Antenna repair at global route found 203 violations, then 6, and inserted
293 jumpers and 24 diodes.

Detailed route
--------------

The first detailed route ended clean after about 26 minutes::

    [INFO DRT-0199]   Number of violations = 29535.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 592.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 8)

The flow's first antenna round after it found 198 violations, and the
router's rerun then needed over 25 minutes to come down from 15,245 to 35
violations. That run (route 03) was stopped at 35, since the route stage's
repair on the extracted wires and a second antenna round were still to come.

Route 04 repeated the stage from the same clock tree in a work folder of its
own, with ten threads, without the route stage's own repair, which the top's
ECO stage replaces, and with ``MAX_REPAIR_ANTENNAS_ITER_DRT = 0``. Its global
route is the one above, and its first detailed route also ended clean, after
14 iterations and about 27 minutes. The flow's route script still runs one
antenna round when that setting is 0. It found the same 198 violations, and
the router's rerun went from 15,245 violations to none in about 33 minutes.
The stage took 61 minutes in all. The setting now reads 1, as run
(``flow/corr_top/config.mk``). The routed databases were then copied into
``build/flow/corr_top``.

ECO stage and GDS
-----------------

The top's ECO stage (``flow/scripts/eco_route.tcl`` with no repair round,
as ``make top-eco`` runs it) renamed 42 nets that shared a name with an
instance and read the routed wires, scaled as sign-off scales them::

    [INFO FLW-0973] Renamed 42 nets that shared an instance's name
    [INFO FLW-0971] Worst setup -1.047 ns, worst hold -0.723 ns, 422 slew and capacitance violations

The flow variant ``eco`` then got its metal fill, final report and a GDS of
121 MB with the four partitions' layout merged in. These misses are the
first routed figures of the top. No repair round has run on them, because
the route's own repair was left out to reach a GDS in this pass.

Not checked: DRC, LVS, antenna ratios and IR drop of the top, and a whole
sign-off run. A partial sign-off run is recorded in ``signoff/pending``.
