Top global route 02: overflow at the fence edges
================================================

The tree of run top_cts_04 (placement top_place_14) was given to the flow's
route stage. It placed the 824 partition diodes and started global routing,
which did not converge, and the run was stopped. The top has no detailed
route, antenna repair, fill or GDS in this pass.

Probe before the flow's run
---------------------------

The congestion probe (``flow/scripts/top_congestion_probe.tcl``, a global
route with no rip-up rounds and congestion allowed) on the tree's database, with the reserve that the flow's global route now
uses (0.5 on Metal2, 0.15 on Metal4, none on Metal3 and Metal5), read::

    Metal2          300356        117569           39.14%             1 /  5 / 2863
    Metal3          770639        343504           44.57%            11 /  1 / 5846
    Metal4          514677         75309           14.63%             1 / 11 / 2926
    Metal5          790339        231834           29.33%            16 /  1 / 5261
    Total          2462819        773899           31.42%            29 / 20 / 16955

The tree added little to the placement's 15,635. Routing the clock nets on
any layer, or on Metal4 to TopMetal1, in place of Metal4 and Metal5, gave
16,672 and 16,877, so the clock layers are not the cause.

The flow's run
--------------

With 30 rip-up rounds the flow would stop on the remaining overflow, so the
run was made with 60 rounds and congestion allowed. The sum of gcell overflow
in the router's reports read:

============ ==================
Round        Overflow (gcells)
============ ==================
5            24,849
10           14,314
15           20,725
20           21,448
============ ==================

The rounds took 35 to 70 s each and the overflow stopped falling after round
10, so the run was stopped in round 24, 20 minutes in.

Where the overflow is
---------------------

Nearly all of the probe's overflow is horizontal, in three columns 50 to
100 um wide that run the full height of the hub, at x = 1,090 to 1,130 um,
1,500 to 1,600 um and 2,220 to 2,300 um, and vertical at the mouth of the
middle channel. The columns stand on the west and east edges of the loop
engine's fence (1,116 and 1,563 um) and on the east edge of the FIFO fence
(2,277 um). Counted in 100 um strips of the hub, the cells of run
top_place_14 fill 73% of the strip at the engine's west edge and 50 to 55%
of the two strips at the FIFO fence's east edge, against 35 to 45% in the
hub around them. The fenced units' cells are pulled against the fence edge
that faces their connections, the loop engine's towards the per-channel
records and the partitions in the west, and pile up there above the
placement density, while the rest of each fence stays half empty. The middle channel's rows take cells that
spill out of the hub, and their nets crowd its mouth. A placement density of
0.5 spread more of them there (run top_place_15, probe overflow 32,253, of
it 10,714 vertical below the middle channel).

What would fix it
-----------------

The fenced units must not pile up against their edges, for instance with
fences shaped to the units' connections, or with the per-channel records
fenced together with the loop engine that reads and writes them. The middle
channel needs no rows beyond those that the fabric streams' repeaters take.
Each change moves the placement, so it is judged by the probe before the
flow's global route is run again.

Not checked
-----------

Nothing was routed in detail. Setup, hold and slew on routed wires, antenna
ratios, DRC and LVS of the top are unmeasured.

The probe and the run were made with::

    FLOW_VARS=build/flow/corr_top/objects/ihp-sg13g2/corr_top/base/vars.tcl \
      PROBE_DB=build/flow/corr_top/results/ihp-sg13g2/corr_top/base/4_cts.odb PROBE_REPORT=congestion.rpt \
      openroad -no_init -no_splash -threads 4 -exit flow/scripts/top_congestion_probe.tcl

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/corr_top/config.mk \
      WORK_HOME=<work folder> PARTITION_VIEWS=build/flow/views NUM_CORES=8 \
      GLOBAL_ROUTE_ARGS="-congestion_iterations 60 -congestion_report_iter_step 5 -allow_congestion -verbose" do-route
