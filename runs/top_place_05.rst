Top placement 05: the routed channel's views and a hub that global routing can cross
====================================================================================

The top was synthesized again on the RTL that keeps one set of phase, sample
and reset registers below each partition, and placed first on views of the
placed channel (runs 10 to 12) and then on the routed channel's views
(runs 13 to 15). Every run met the placement target of -0.36 ns. The work
went into the congestion that the previous placements left for global
routing.

Each run was judged by a congestion probe
(``flow/scripts/top_congestion_probe.tcl``), a global route of the placed
database with no rip-up rounds and congestion allowed. It takes about a
minute, against more than 20 minutes for 30 rip-up rounds that did not
finish. Its overflow is read per gcell from the congestion report, by x and
y, and compared with the cells and nets found there.

Overflow at placement
---------------------

On run 10, with the flow's layer reserve, the probe read 65,872 gcells of
overflow, nearly all of it in three columns of the hub between x = 1,000
and 2,500 um. Three causes were found there.

* The loop engine's fence was filled to 65%. Its multiplier's nets
  (``u_hub.u_engine.product``, ``cross_product``, ``operand_a``) made most of
  the overflow inside it. At half density it is 447 um wide, and the cells
  that repair leaves inside it join its fence, so the 28 cells that once could
  not be legalized out of it no longer arise.
* The FIFO column between the two memories was filled to 50%. Its register
  files (``u_output_fifo.memory``, ``u_config_fifo.memory``) overflowed it,
  since the memories block Metal1 to Metal4 on both sides of its lower half.
  The column is now filled to 35%.
* The Metal5 straps that cross the incoherent memories every 10 um left
  global routing 0 to 3 horizontal tracks per gcell over them (714 gcells of
  capacity 0 in run 13), so the memories walled off the lower hub over
  1.1 mm and every east-west net had to pass above them. The straps are now
  30 um apart, which still puts a VDD strap on the 39 um ``VDD!`` band, and
  only 90 such gcells remain in run 14.

Lowering the whole placement density to 0.5 (run 11) raised the overflow to
75,993 and the wire demand by 28%, because the placer then spread hub cells
up the two outer channels between the partitions, whose nets crowd the
channel mouths. Those channels now have no rows (``flow/scripts/top_cut_rows.tcl``),
and the density is back at 0.6. Run 15 tried 0.5 again with the outer
channels empty, and the middle channel then took the spill (probe overflow
32,253, of it 10,714 gcells vertical below the middle channel). A soft
placement blockage in the channels stopped global placement at once
(``GPL-0301``), because it counts every blockage as fixed area inside each
fence. The middle channel keeps its rows
for the fabric streams' repeaters.

Placement uses the layer reserve of ``ROUTE_LAYER_ADJUSTMENTS``, now 0.3 on
Metal3 in place of the channel's 0.5. The flow's global routing sources
``route_layers.tcl``, which sets 0.3 on every layer and so overrode that
setting. ``flow/scripts/top_pre_route.tcl`` now applies
``GLOBAL_ROUTE_ADJUSTMENTS`` after it, with no reserve on Metal3 and Metal5.

Probe overflow (gcells):

============ ====================== ========= ========== ==========
Run          Reserve M2/M3/M4/M5    Overflow  Metal3     Metal5
============ ====================== ========= ========== ==========
top_place_10 0.65/0.5/0.15/0.15     65,872    32,450     24,555
top_place_10 0.5/0.3/0.15/0.15      48,437    24,434     16,536
top_place_11 0.5/0.3/0.15/0.15      75,993    33,868     20,760
top_place_12 0.5/0.3/0.15/0.15      48,422    23,515     20,656
top_place_13 0.5/0.3/0.15/0.15      62,454    28,530     25,465
top_place_13 0.5/0/0.15/0           24,200    8,976      7,594
top_place_14 0.5/0.3/0.15/0.15      47,352    21,615     18,979
top_place_14 0.5/0/0.15/0           15,635    5,530      4,443
top_place_15 0.5/0/0.15/0           32,253    8,696      4,740
============ ====================== ========= ========== ==========

Runs 10 to 12 are on views of the placed channel, and 13 to 15 on the
routed channel's views, whose partition pins are timed differently, so the
placements differ beyond the change named. In run 14 the overflow still lies
at the edges of the fences (x = 1,090 to 1,130 um, 1,500 to 1,600 um and
2,220 to 2,300 um) and below the middle channel, on normal hub gcells of 34
tracks (``runs/top_route_02.rst``). Inclusive fences in place of exclusive
ones gave the same placement, cell for cell joined and moved.

Timing
------

=============== ============ ============ ============ ================== ============================
Run             WNS (ns)     TNS (ns)     Hold (ns)    Area (um2)         Change
=============== ============ ============ ============ ================== ============================
top_place_10    -0.026       -0.088       -0.016       7,464,528 (84%)    new RTL, placed views
top_place_11    -0.248       -0.737       0.097        7,477,289 (85%)    density 0.5, fences 50%/35%
top_place_12    0.011        0.000        0.160        7,469,424 (85%)    density 0.6, no outer-channel rows
top_place_13    -0.009       -0.019       -0.065       7,474,275 (85%)    routed views
top_place_14    -0.342       -1.122       0.315        7,473,957 (85%)    memory straps 30 um apart
top_place_15    -0.099       -0.176       -0.045       7,478,780 (85%)    density 0.5 again
=============== ============ ============ ============ ================== ============================

These are ``flow/scripts/report_place.tcl`` figures at the slow corner with
placement parasitics and ideal clocks. The worst path of run 14 starts at the
scheduler's grant and ends on the hub's run count, 34 cells deep::

    -0.342    3      34     u_hub.run_count[*]$_DFFE_PN0P_                          u_hub.u_scheduler.grant_channel[0]$_DFFE_PN0P_/Q
    -0.142    2      28     u_hub.u_packetizer.issue_index[*]$_DFFE_PN0P_           u_hub.u_scheduler.grant_channel[0]$_DFFE_PN0P_/Q

Run 14 is inside the target of -0.36 ns by 18 ps. The straps changed only the
power grid, so the loss from run 13 is the placer's response to a different
routing estimate, not a new path. Both runs' setup repair ended at or above
0 ns before legalization.

Checks
------

The probe is no proof that the flow's global routing converges, and it did
not (``runs/top_route_02.rst``). Run 14 passed the placement checks
(``flow/scripts/check_place.tcl``) and the floorplan and scan target check
(``scripts/check_floorplan.py``, 0 failures, chains of 2,831 and 2,832
flops). IR drop over the memories with the wider strap pitch was not
measured.

Runs 13 to 15 were made with the commands below, run 15 with
``PLACE_DENSITY=0.5`` added, and run 14 is the placement in
``build/flow/corr_top``::

    make top-place NUM_CORES=6
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/corr_top/config.mk \
      WORK_HOME=<work folder> PARTITION_VIEWS=build/flow/views NUM_CORES=6 place
    FLOW_VARS=<work folder>/objects/ihp-sg13g2/corr_top/base/vars.tcl \
      openroad -no_init -no_splash -threads 4 -exit flow/scripts/report_place.tcl
    FLOW_VARS=<same> PROBE_DB=<work folder>/results/ihp-sg13g2/corr_top/base/3_place.odb \
      PROBE_ADJUSTMENTS="Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15" PROBE_REPORT=congestion.rpt \
      openroad -no_init -no_splash -threads 4 -exit flow/scripts/top_congestion_probe.tcl

The placement probes above routed the clock nets on every layer. The script
puts them on Metal4 and Metal5, as the flow does, which moved the overflow
of the tree's database by under 2% (``runs/top_route_02.rst``).
