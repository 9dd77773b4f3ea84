Antenna 01: gates that the partitions drive, under a strict antenna deck
========================================================================

Run antenna_01 ran the kit's antenna deck, made strict about the layer at
which a diffusion joins a gate's net, on the final GDS of both levels of
run release_10, found gates of the top far over the ratio behind the
partitions' outputs, and built a new stage of the top's flow that puts a
diode beside each of them. It ran in a scratch clone whose ``build/`` held a
copy of release_10's (``cp -a``, so that every stage before the new one
stood as release_10 left it), with the lock beside the clone.

The probe
---------

The sign-off command's help (section closing, on this kit) says that
sign-off does not see these antennas and that the kit's deck passes most of
them, since it gives a gate the diode limits once any diffusion joins its
net, on whatever layer. It gives three edits of the kit's ``antenna.drc``:
no net counts as protected as a whole, and a layer's area counts toward a
gate's cumulative ratio only while no diffusion has joined the net through
that layer and those below. ``scripts/antenna_check.py`` writes that copy at
run time and reads the deck's report. On release_10's final GDS
(12:27 to 12:52 UTC; the channel 7 min 54 s, the top 24 min 22 s, each on
one core whatever the thread count):

================ ================================== ====== ============================================
Cell             Gate                               Ratio  Net
================ ================================== ====== ============================================
``corr_top``     ``hold20217/A``                    2071.1 ``dump_i[48]`` of ``u_channel1``
``corr_top``     ``hold20328/A``                    541.6  ``dump_q[29]`` of ``u_channel1``
``corr_top``     ``hold20404/A``                    503.1  ``dump_i[40]`` of ``u_channel1``
``corr_top``     ``hold20323/A``                    244.4  ``dump_q[23]`` of ``u_channel0``
``corr_top``     inside hub memory 0                205.3
``corr_top``     ``hold20683/A``                    203.3  ``nco_code[110]``
``corr_top``     in the flops                       200.2,
                 ``u_hub.u_accumulator.read_data``  200.0
                 ``[39]`` and ``[1]``
``corr_channel`` inside ``u_accumulate.u_memory_q`` 225.4  ``clknet_5_15_0_clk_core_regs`` (``A_CLK``)
``corr_channel`` inside both coherent accumulator   200.4
                 memories, next to six other input  to
                 pins                               219.2
================ ================================== ====== ============================================

The ratios are the worst cumulative ones of each gate's two or four
fingers, against the kit's 200 (Ant.b). The gates were found by the
fingers' positions in the final databases; inside a memory the report
gives no pin, and the pin is that nearest the fingers. The channel's gates
stand in all four placements. For the memory's ``A_CLK``,
``check_antennas -net clknet_5_15_0_clk_core_regs -verbose`` read a
cumulative ratio of 243.65 at Metal3 and passed it, since the net has a
driver, on whatever layer that joins.

The first four are the inputs of delay cells that the shift pass's hold
repair put between a partition output and the hub's capture register. The
route stage puts a diode beside every gate that a partition output drives
(``flow/scripts/top_pre_route.tcl``), and after the hold repair that diode
stood on the delay cell's output net, beside the capture register, while
the delay cell's input had none. The partition's output transistor reaches
its pin only through the partition's upper metal, so the top's Metal3 wire
to ``hold20217/A`` (a ratio of 2,019 on Metal3 alone) was etched with no
diffusion on it. ``check_antennas`` passed these nets in every ECO round,
since the partition's abstract gives its output pin a diffusion area on the
pin's layer, and sign-off's antenna check passed them too. On the channel's
``B_BM[5]`` of ``u_accumulate.u_memory_q``, ``check_antennas -verbose``
read a cumulative ratio of 198.11 at Metal4 where the strict deck read
202.8 for the gate next to it.

The stage
---------

``flow/scripts/partition_antennas.tcl`` runs after the top's shift pass
(``make top-eco``, database ``5_route_antenna.odb``); ``flow/README.rst``
gives its steps. In antenna_01, from release_10's ``5_route_shift.odb``
(15:34 to 15:51 UTC, then the functional check and the GDS by 15:54)::

    [INFO FLW-0991] 320 gate pins on 320 nets that partition outputs drive
    [INFO FLW-0985] Placed 231 antenna diodes on 320 nets
    [INFO FLW-0959] Routing the 40 nets with a non-default rule anew
    [INFO FLW-0994] Round 0: functional hold -0.017 ns at u_hub.lag_q[25]$_DFF_P_/D
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO FLW-0985] Placed 1 antenna diodes on 1 nets
    [INFO FLW-0994] Round 1: functional hold 0.062 ns at u_hub.lag_q[24]$_DFF_P_/D
    [INFO FLW-0985] Placed 1 antenna diodes on 1 nets
    [INFO FLW-0994] After the antenna rounds: functional hold 0.062 ns at u_hub.lag_q[24]$_DFF_P_/D
    [INFO FLW-0992] Stage checks: 232 diodes placed, 0 antenna nets, 0 routing violations, functional hold 0.062 ns
    [INFO FLW-0996] Functional setup: worst 0.372 ns at u_hub.u_power.magnitude_i[14]$_DFF_P_/D
    [INFO FLW-0996] Functional hold: worst 0.062 ns at u_hub.lag_q[24]$_DFF_P_/D

The second ``FLW-0985`` line is the antenna round after the last reroute.
Before the stage, the functional check of release_10 read setup +0.315 ns
and hold +0.027 ns.

Three earlier tries of the stage in the same clone failed and were changed
before the one whose figures follow. The first placed the diodes and routed the 231 nets anew
without a hold repair, and the functional check read hold -0.022 ns at
``u_hub.q_q[54]``, 9 endpoints below 0 and 49 below 0.06 ns, against one
below 0.06 ns before (a session with both corners, as the check's). The second added the hold rounds, but took each gate again in
every round, since legalizing had put some diodes more than 3 um from their
gate (207 more diodes in its second round, stopped there), and the third
left one net over the ratio after its last reroute. The fourth placed 248
diodes and ended with functional hold +0.014 ns after two hold rounds
(22 and 7 endpoints), but routed only the
changed nets, not the clock trunks that every ECO round routes anew
(``ROUTE_REROUTE_NDR``): the top's sign-off found 11 trunk nets open
(``clk_core_trunk_west_net`` among them) in its routing and LVS checks, no
parasitics on them, Min_Area violations on Metal4 and Metal5 at the cuts,
and shift hold -0.008 ns at ``adc_data[1]``, and was stopped there. The
stage now takes each gate once, routes the trunks anew with every round,
ends with the ECO's own antenna rounds and routes the trunks once more after
them.

Results
-------

The top's sign-off on the new layout (``signoff run signoff/corr_top.toml
-j 8 --record``, 15:54 to 16:18 UTC, beside ``make checks`` at 4 cores)::

    OPEN  mutants      1 of 2 items passed, 1181 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside); ... [open: tool: ...]
    figures: ... cell_area_um2=7.6883e+05 wire_length_um=4.5325e+06 power_mw=290.2 period_ns=7.1428 setup_slack_ns=0.50841 hold_slack_ns=0.056105 ...
    SIGNOFF OPEN corr_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Every other check passed, routing, LVS, DRC, antenna, electrical and
slack among them, with clock slew 101.33 ps at typical and IR drop
1.68 mV (0.140%, VSS) as in release_10; ``levels`` read release_10's
channel sign-off.

================================ ============ ============
Figure                           release_10   antenna_01
================================ ============ ============
top setup (ns)                   +0.513       +0.508
top hold (ns)                    +0.053       +0.056
top cell area (um2)              767,549      768,834
top wire length (um)             4,531,664    4,532,541
top power (mW)                   290.2        290.2
functional check, setup (ns)     +0.315       +0.372
functional check, hold (ns)      +0.027       +0.062
top mutants                      25 of 30     25 of 30
================================ ============ ============

``make checks`` (``CHECK_JOBS=4``, 15:54 to 16:41 UTC) ran every check on
the new top with release_10's channel. The floorplan, reset (22), scan
shift (4 and 13), flat timing (32), crossing (43) and alignment (22)
checks passed: flat ``func`` setup +0.193 ns and hold +0.032 ns, both
inside the channel as in release_10; the worst crossing setup +1.089 ns
(``clk_core`` to ``clk_half``, +1.036 in release_10) and hold +0.290 ns;
the divided edges within ``clk_half`` -0.204 / -0.190 ns and ``clk_smp``
-0.370 / -0.237 ns (slow / fast) of their partners; ``clk_core`` insertion
3.827 ns with 0.656 ns of skew at slow. The strict antenna check then
read::

    corr_channel  (923.84,722.63;...)    Ant.b_Metal3 ... Ant.b_TopMetal2  225.4  over the tolerance              FAIL
    corr_channel  (925.44,722.63;...)    Ant.b_Metal3 ... Ant.b_TopMetal2  225.4  over the tolerance              FAIL
    corr_channel  (114.46,771.08;...)    Ant.b_Metal4 ... Ant.b_TopMetal2  219.2  marginal, within the tolerance  pass
    ...
    corr_top      (1846.855,206.145;...) Ant.b_Metal3 ... Ant.b_TopMetal2  205.3  marginal, within the tolerance  pass
    ...
    36 passed, 4 failed

on the channel (8 min) and the top (25 min). The four gates of the top over
the tolerance are gone; the top's own gates left are the four marginal ones
of release_10 (205.3, 203.3, 200.2 and 200.0), which no partition drives.
What fails is the channel's memory clock input, once in the channel's run
and once in the top's, two fingers each, so ``make checks`` exits non-zero
on it: a listed miss, not mended in this run.

``make handoff-files`` then wrote and checked both levels' views from the
same databases: 35 of 35 checks on the channel and 43 of 43 on the top.

What the run does not show
--------------------------

* The stage ran on release_10's databases, not in a chain from an empty
  folder; the next release chain runs it in ``make top-eco``.
* The channel's memory clock input (225.4) is over the tolerance and is
  not mended: the channel's own flow would have to change, and with it
  both levels would be built again. The channel's other memory inputs
  (200.4 to 219.2) and the top's four gates of 200.0 to 205.3 stand as
  marginal.
* The strict deck's figures were not compared with a foundry's antenna
  rules beyond the kit's deck.
