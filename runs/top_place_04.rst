Top placement 04: fences, test nets and the taller hub
=====================================================

The top was synthesized and placed again on a hub of 480 um
(``HUB_HEIGHT``), on views of the placed channel of the same outline. The
outline script read::

    floorplan: 42947 cells, 10462 ABC buffers left out, 3050 tie cells for their loads
    floorplan: hub 476.3 um tall under partitions of 1026.72 x 1614.06 um, utilization 38.6%, 347 um tall at 53%
    floorplan: die 4267.20 x 2135.70 um, core 4226.88 x 2090.34 um, utilization 83.8%

Fences
------

The three regions of ``flow/corr_top/macros.tcl`` were plain regions, which
global placement fills with other cells as well. On the global placement of
run 07 the loop engine's region held 294 cells of other units, the FIFO
column 181 and the SW corner 20. Legalization has to move each of them out,
and in top_place_06 it moved one loop engine cell 733 um, which took that run
from +0.013 ns at the end of its repair to -1.006 ns.

The regions are now fences (``EXCLUSIVE``). That alone did not keep the
global placer out of them, so after the setup repair every cell that stands
inside a fence joins its group (``flow/scripts/top_repair_place.tcl``)::

    [INFO FLW-0936] Fence fabric took 436 cells that repair put inside it
    [INFO FLW-0936] Fence loop_engine took 971 cells that repair put inside it
    [INFO FLW-0936] Fence clocks_and_capture took 39 cells that repair put inside it

Legalization then moves no cell out of a fence. The fences are removed before
the clock tree, since their units are placed by then and the tree's buffers
join no group.

Test nets
---------

The placed report of run 07 showed ``scan_en`` unbuffered on its 5,600 scan
flops, with a slew of 226 ns at their ``SCE`` pins, and ``test_mode`` at
5.2 ns on the clock muxes and the reset gates. The functional constraints
hold both at 0, so the fanout repair passed over them. Both are now released
for that repair (``flow/corr_top/test_free.tcl``), which added 1,023 buffers.
The clock muxes are freed for that step alone, because the repair inserts no
buffer on a net with a load that is held untouched (``RSZ-3006``).

Lockup latches
--------------

Run 09 stitches the same chains with a ``sg13g2_dllrq_1`` wherever a chain
changes tree, clocked by the launching flop's clock, with ``RESET_B`` tied
high::

    [INFO FLW-0955] Chain 8: lockup latch scan_lockup_divider from u_clock_generator.smp_divider$_DFFE_PN0N_ into u_reset_generator.u_core_reset.stage2$_DFF_PN0_
    [INFO FLW-0955] Chain 8: lockup latch scan_lockup_8_smp from u_channel_port3.u_reset.stage1$_DFF_PN0_ into u_reset_generator.u_smp_reset.stage1$_DFF_PN0_
    [INFO FLW-0955] Chain 8: lockup latch scan_lockup_8_half from u_reset_generator.u_smp_reset.stage2$_DFF_PN0_ into u_reset_generator.u_half_reset.stage1$_DFF_PN0_
    [INFO FLW-0955] Chain 9: lockup latch scan_lockup_9_fab from u_hub.q_q\[122\]$_DFF_P_ into u_fabric_interface.u_output_fifo.u_write_pointer_sync.stage1\[2\]$_DFF_PN0_

Both chains hold 2,812 flops, and neither ends on a synchronizer's first
stage.

Worst paths
-----------

All three runs read the same slow-corner figures::

    worst slack max -0.097
    tns max -0.212
    worst slack min 0.019
    -0.097    3      23     u_hub.u_engine.nco_code[*]$_DFFE_PN0P_                  u_hub.u_engine.channel[0]$_DFFE_PN0P_/Q

The path runs from the loop engine's channel count through its channel
decode to the NCO word registers. The decode also selects the engine's
per-channel records, which the packetizer reads 1.7 mm further east, so the
select nets are fanout trees of ``sg13g2_buf_1`` from x = 1,178 to 2,900 um
(one of them drives 0.273 pF with a 1.70 ns slew). The setup repair ended at
+0.053 ns, and legalization took 0.15 ns of it. The miss is inside the
target of -0.36 ns and is left to the repair after the clock tree.

Synthesis merges the four ``channel_port`` instances' equal registers, so a
single set below ``u_channel0`` drives the sample, phase and reset ports of
all four partitions. The sample valid flop reaches ``u_channel3`` over
3.3 mm of wire::

                   0.000    0.000 ^ u_channel_port2.smp_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
     4    0.598    0.066    0.200    0.727 v wire7656/X (sg13g2_buf_16)
                   2.932    1.545    2.272 v u_channel3/smp_valid (corr_channel)
                                     0.061   slack (MET)

The RTL must keep one register below each partition, as the specification's
broadcast pipeline has it, for this path to have margin once the clocks are
propagated.

================================= =============== =============== ===============
Figure (slow, placement RC)       top_place_06    top_place_07    top_place_09
================================= =============== =============== ===============
hub height                        370 um          480 um          480 um
worst setup slack                 -1.006 ns       -0.097 ns       -0.097 ns
total negative slack              -2.184 ns       -0.212 ns       -0.212 ns
failing endpoints                 5               3               3
largest legalization move         733 um          none out of a   none out of a
                                                  fence           fence
``scan_en`` slew at ``SCE``       not measured    226 ns          within limit
design area                       7,475,097 um2   7,452,954 um2   7,460,591 um2
================================= =============== =============== ===============

Congestion
----------

A global route of the placed database of run 09 with the flow's layer
adjustments and no rip-up rounds, as in ``top_route_01.rst``, read::

    Metal2          211279         81849           38.74%             1 /  4 / 3567
    Metal3          367078        202722           55.23%            19 /  1 / 32091
    Metal5          637233        250820           39.36%            18 /  1 / 22948
    Total          1817775        632976           34.82%            40 / 18 / 63532

against 282,738 gcells and 103% of Metal3 on the 370 um hub. The overflow
lies between x = 1,000 and 2,500 um, at the loop engine's fence and the
memories, and in the channels beside ``u_channel1`` and ``u_channel2``. That
database has no clock tree, so the global route of the clock tree stage
decides.

Not checked
-----------

Hold is with ideal clocks. The views of the placed channel carry no clock
tree. Two slew misses remain at placement, the west memory's ``A_MEN``
(0.839 ns against its pin's 0.595 ns) and ten gates at 2.53 to 2.66 ns
against 2.51 ns, for the repair of the later stages.

The runs were made with::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/corr_top/config.mk \
      WORK_HOME=build/flow/corr_top PARTITION_VIEWS=build/flow/views_placed NUM_CORES=5 place
    FLOW_VARS=build/flow/corr_top/objects/ihp-sg13g2/corr_top/base/vars.tcl \
      openroad -no_init -no_splash -threads 5 -exit flow/scripts/report_place.tcl
