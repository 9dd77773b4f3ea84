Runs
====

Each row is one run of the physical flow. Timing is at the slow corner
(1.08 V, 125 C) with placement parasitics, 5% derates and the specification's
setup uncertainty, as read by ``flow/scripts/report_place.tcl`` after
``make channel-place`` or ``make top-place``. Clocks are ideal at placement,
so the hold column only shows what the clock tree stage must repair. The
rows from the clock tree on are described below the records. Area is the placed cell and macro area with its utilization of the
core, the partitions included at the top.

================ ============ ==================== ======== ======== ========= ======== === ===============
Run              Level        Stage reached        WNS (ns) TNS (ns) Hold (ns) Overflow DRC Area (um2)
================ ============ ==================== ======== ======== ========= ======== === ===============
channel_place_01 corr_channel placement            -9.051   -1087.2  -0.414                 870,728 (57%)
channel_place_02 corr_channel placement+repair     -0.037   -0.062   0.012                  873,130 (54%)
channel_place_03 corr_channel placement            -0.278   -0.578   -0.483                 881,460 (54%)
top_floorplan_01 corr_top     floorplan                                                     hub at 65.5%
channel_place_04 corr_channel placement            -0.018   -0.028   -0.496                 882,240 (54%)
top_place_01     corr_top     stopped in placement
top_place_02a    corr_top     placement            -4.624   -74.396  0.378                  7,460,076 (90%)
top_place_02     corr_top     placement            -0.380   -3.575   -0.223                 7,460,785 (90%)
top_place_03     corr_top     placement            -0.971   -3.572   -0.006                 7,470,546 (90%)
top_place_04     corr_top     stopped in placement
top_place_05     corr_top     stopped in placement
top_place_06     corr_top     placement            -1.006   -2.184   0.133                  7,475,097 (90%)
top_cts_01       corr_top     clock tree           -1.146   -6.116   -0.182                 7,555,482 (91%)
top_cts_02       corr_top     clock tree           -1.365   -10.372  0.001                  7,559,536 (91%)
top_route_01     corr_top     stopped in routing                               282,738
channel_cts_01   corr_channel clock tree           -0.079   -0.408   0.022                  1,008,395 (62%)
channel_cts_02   corr_channel clock tree           0.002    0.000    0.030                  975,159 (60%)
channel_route_01 corr_channel detailed route       -0.422   -2.632   -0.012    0        0   988,842 (61%)
channel_route_02 corr_channel detailed route       -0.481   -2.475   0.020     0        0   994,196 (61%)
channel_route_03 corr_channel GDS                  0.102    0.000    0.020     0        0   994,444 (61%)
top_place_07     corr_top     placement            -0.097   -0.212   0.019                  7,452,954 (84%)
top_place_08     corr_top     placement            -0.097   -0.212   0.019                  7,460,446 (84%)
top_place_09     corr_top     placement            -0.097   -0.212   0.019                  7,460,591 (84%)
channel_place_05 corr_channel placement            0.011    0.000    -0.478
channel_route_04 corr_channel GDS                  0.348    0.000    0.040     0        0   979,323 (60%)
channel_eco_01   corr_channel ECO and GDS          0.459    0.000    0.042     0        0   979,598 (60%)
top_place_10     corr_top     placement            -0.026   -0.088   -0.016                 7,464,528 (84%)
top_place_11     corr_top     placement            -0.248   -0.737   0.097                  7,477,289 (85%)
top_place_12     corr_top     placement            0.011    0.000    0.160                  7,469,424 (85%)
top_place_13     corr_top     placement            -0.009   -0.019   -0.065                 7,474,275 (85%)
top_place_14     corr_top     placement            -0.342   -1.122   0.315                  7,473,957 (85%)
top_place_15     corr_top     placement            -0.099   -0.176   -0.045                 7,478,780 (85%)
top_cts_03       corr_top     clock tree           -1.653   -37.379  -0.734                 7,546,882 (85%)
top_cts_04       corr_top     clock tree           -0.035   -0.036   -1.422                 7,542,023 (85%)
top_route_02     corr_top     stopped in routing                               16,955
top_place_16     corr_top     placement            0.477    0.000    0.111
top_cts_05       corr_top     clock tree           0.207             -0.433
top_route_03     corr_top     stopped in routing                               0        35
top_route_04     corr_top     ECO variant, GDS     -1.047            -0.723    0        0
top_signoff_01   corr_top     whole sign-off run   -1.047            -0.820    0        0
top_route_05     corr_top     ECO passes, GDS      -0.315            -0.159    0        0
top_signoff_02   corr_top     stopped in sign-off
top_signoff_03   corr_top     whole sign-off run   0.180             -0.159    0        0   769,944 cells
top_route_06     corr_top     ECO shift round, GDS                   0.025     0        0
top_signoff_04   corr_top     stopped in sign-off
top_signoff_05   corr_top     whole sign-off run   0.181             0.025     0        0   772,508 cells
top_route_07     corr_top     ECO antenna test                       0.036              0
clean_01         corr_channel ECO, sign-off PASS   0.177             0.031     0        0   737,643
clean_01         corr_top     routed, ECO failed   -0.343            -0.094    0        0
clean_01         corr_top     sign-off FAIL        0.585             0.021     0        0
clean_02         corr_channel ECO, sign-off PASS   0.177             0.031     0        0   737,643
clean_02         corr_top     routed, ECO started  -2.461            -0.712    0        0
clean_02         corr_top     sign-off FAIL        -0.398            0.016     0        0   769,627
clean_02b        corr_top     shift pass again     0.081             -0.006    0        0
clean_02b        corr_top     sign-off OPEN        0.223             0.031     0        0   769,567
clean_03         corr_top     ECO again at 8466c75 0.076             -0.017    0        0
clean_03         corr_top     sign-off OPEN        0.220             0.053     0        0   768,536
clean_04         corr_channel ECO, sign-off PASS   0.193             0.032     0        0   737,730
clean_04         corr_top     ECO functional pass  0.158             0.002     0        0
clean_04         corr_top     sign-off OPEN        0.265             0.038     0        0   770,984
clean_04b        corr_top     ECO functional pass  0.111             0.027     0        0
clean_04b        corr_top     sign-off OPEN        0.513             0.053     0        0   767,550
clean_05         corr_channel ECO, sign-off PASS   0.193             0.032     0        0   737,730
clean_05         corr_top     ECO functional pass  0.111             0.027     0        0
clean_05         corr_top     sign-off OPEN        0.513             0.053     0        0   767,550
release_10       corr_channel ECO, sign-off PASS   0.193             0.032     0        0   737,730
release_10       corr_top     ECO functional pass  0.111             0.027     0        0
release_10       corr_top     sign-off OPEN        0.513             0.053     0        0   767,550
top_release_01   corr_top     release run FAIL     0.513             0.053     0        0   767,550
antenna_01       corr_top     antenna stage, GDS   0.372             0.062     0        0
antenna_01       corr_top     sign-off OPEN        0.508             0.056     0        0   768,834
release_11       corr_channel ECO, sign-off PASS   0.177             0.031     0        0   737,640
release_11       corr_top     ECO functional pass  0.296             0.021     0        0
release_11       corr_top     sign-off FAIL        0.024             -0.105    0        0   762,710
release_11       corr_top     sign-off OPEN        0.025             0.032     0        0   762,730
release_11b      corr_top     ECO functional pass  0.465             0.028     0        0
release_11b      corr_top     sign-off OPEN        0.182             0.028     0        0   764,220
release_12       corr_channel ECO, sign-off PASS   0.192             0.031     0        0   736,010
release_12       corr_top     ECO functional pass  0.108             0.043     0        0
release_12       corr_top     sign-off OPEN        0.316             0.053     0        0   766,930
================ ============ ==================== ======== ======== ========= ======== === ===============

``make ci-place`` on a clean copy of the repository reproduced channel_place_04
to the picosecond in 5 min 23 s with 6 threads, and its placement checks and
floorplan target check passed.

Records
-------

* ``channel_place_01.rst``: the outline counts a tie cell for every tied pin,
  and the flow repairs setup at placement (runs 01 and 02).
* ``top_floorplan_01.rst``: the hub height is set from the top's synthesis,
  which gives the outline of channel_place_04.
* ``top_place_01.rst``: regions, row cuts and the memory positions that let
  the top place.
* ``top_place_02.rst``: timing-driven placement at the top, and the loop
  multiplier that the RTL must fix (runs 02a and 02).
* ``top_place_03.rst``: the top on the split multiplier, with its scan
  chains by clock domain, its port constraints and a region for the loop
  engine (runs 03 to 06).
* ``top_cts_01.rst``: the top's trees, with early dividers and delayed
  divided roots, on views at global route and on the routed views (runs 01
  and 02).
* ``top_route_01.rst``: global routing of the top, whose hub is short of
  horizontal tracks.
* ``channel_cts_01.rst``: the channel's memories clocked from the register
  tree, and its scan enable buffered at placement (runs 01 and 02).
* ``channel_route_01.rst``: the channel routed, with its repair on the
  extracted wires (runs 01 to 03).
* ``top_place_04.rst``: fences, buffered test nets and lockup latches on the
  480 um hub (runs 07 to 09, on views of the placed channel).
* ``top_place_05.rst``: routed views, fences, outer-channel rows and memory
  straps (runs 10 to 15).
* ``top_cts_02.rst``: trunks on views with a tree and per-tap register roots
  (runs 03 and 04).
* ``top_route_02.rst``: overflow at the fence edges.
* ``top_place_06.rst``: fewer fences and timing-driven placement (trials A to
  G; run F became top_place_16).
* ``top_route_03.rst``: the first routed top (runs 03 and 04).
* ``top_signoff_01.rst``: the first whole sign-off run of the top, on the
  ECO variant of route 04 before any repair round.
* ``top_route_05.rst``: the closing ECO of the top, a functional pass of
  two rounds and a shift pass, and the clock trunks that the router cut.
* ``top_route_05.rst`` also holds run top_route_06, the shift pass's second
  round.
* ``top_signoff_03.rst``: the repaired top's sign-off, SIGNOFF OPEN on
  antenna, slack, electrical and mutants (runs 02 and 03).
* ``top_signoff_05.rst``: the top after the second shift round, SIGNOFF OPEN
  on antenna, electrical and mutants, every slack item met (runs 04 and 05).
* ``channel_route_02.rst``: the channel on the 480 um hub outline, its
  sign-off run and the closing ECO (channel_place_05, channel_route_04 and
  channel_eco_01).
* ``top_route_07.rst``: the router's stop after antenna repair in the shift
  pass, the ECO's own diodes and stage checks, and the partitions' antenna
  values, tested on the layout of top_route_06.
* ``clean_01.rst``: both levels from a clean checkout with ``make`` at 10
  threads; the channel signs off, and the top goes through its ECO to a
  sign-off run that fails on clock slew.
* ``clean_02.rst``: both levels again from a clean checkout, the first
  ``make signoff`` to reach both sign-off verdicts and the project's checks;
  the channel signs off with the same figures and fails its release on
  control mutants, and the top routes clean after a guide-tile iteration of
  1 h 33 min and fails sign-off on one setup path and five clock pins that
  its ECO's shift pass left.
* ``clean_02b.rst``: the same chain resumed at the top's shift pass with
  its fixes; the top passes every sign-off check but its mutants (SIGNOFF
  OPEN), the project's checks all pass, and both levels' ``--release``
  fail on their mutants.
* ``clean_03.rst``: the top's whole ECO again at one commit (8466c75) from
  clean_02's routed top; SIGNOFF OPEN on mutants alone, setup +0.220 ns,
  hold +0.053 ns, and the project's checks all pass; its build folder was
  lost with its machine before the hand-off and release runs ended.
* ``clean_04.rst``: both levels again from an empty folder on a new
  machine; the channel signs off (setup +0.193 ns), the top routes clean in
  54 minutes, and two faults of its ECO are fixed at their cause (an
  OpenSTA stop after memory-input buffers, and hold cells on a functional
  setup path); the top says SIGNOFF OPEN on its mutants alone (setup
  +0.265 ns, hold +0.038 ns), and the project's flat timing, crossing and
  alignment checks fail on a late ``clk_smp`` tree at the ports.
* ``clean_04b.rst``: the top's whole ECO again from clean_04's routed top
  at c4f149f, with the nets from the clock dividers to their muxes held
  during hold repair and the ports' ``clk_smp`` registers brought to the
  partitions' by a delay cell at the tree's root; the top says SIGNOFF
  OPEN on its mutants alone (setup +0.513 ns, hold +0.053 ns), and the
  project's checks all pass (flat timing 32 of 32, crossings 43 of 43,
  alignment 22 of 22).
* ``clean_05.rst``: one ``make signoff`` from an empty folder at 15f2a98,
  both levels from the RTL to sign-off and the project's checks without a
  stop; every figure is clean_04's and clean_04b's again (the channel
  SIGNOFF PASS, the top SIGNOFF OPEN on its mutants alone, the project's
  checks all pass), and the top's routed and final databases are their
  files byte for byte.
* ``release_10.rst``: the release 1.0 chain, one ``make release`` from an
  empty folder at e86aaab, with the channel's own bench; the channel says
  SIGNOFF PASS and passes its release run beside the top's flow, the top's
  databases are clean_05's files again, the top says SIGNOFF OPEN and fails
  its release run on its mutants alone, and the checks and hand-off pass. It also holds run
  top_release_01, the top's release run on clean_05's final database with
  this chain's channel: SIGNOFF FAIL on its mutants alone, 30 checks passed.
* ``antenna_01.rst``: the kit's antenna deck made strict about the layer
  at which a diffusion joins a net, on release_10's GDS, found the inputs
  of delay cells behind partition outputs at ratios up to 2,071 against
  200; a new stage after the top's shift pass puts a diode beside every
  gate that a partition output drives, repairs the hold that the reroute
  moved, and the top's sign-off on its result says SIGNOFF OPEN on the
  mutants alone.
* ``release_11.rst``: both levels again from an empty folder on the
  mended RTL of 17afe17; the channel says SIGNOFF PASS and passes its
  release run, the top's first sign-off fails on one shift hold miss at a
  partition input, which a new partition hold stage mends, and the
  project's flat timing and crossing report fail on a ``clk_smp`` to
  ``clk_core`` setup miss of -0.046 ns into ``u_channel0``.
* ``release_11b.rst``: the top's closing ECO, partition antenna stage and
  partition hold stage again on release_11's routed top, after the ECO's
  alignment learned to take out the clock tree stage's delay cell in front
  of a late ``clk_smp`` root; the shift pass's electrical misses led to an
  electrical session after that pass, and the ECO's functional checks
  now time each corner alone; the top's sign-off says SIGNOFF OPEN on the
  mutants alone, and the project's flat timing (32 of 32) and crossing
  report (43 of 43) pass again.
* ``release_12.rst``: both levels from an empty folder with an antenna
  diode or the input's own tie cell beside every memory input, kept there
  through every repair; the channel says SIGNOFF PASS, the top SIGNOFF
  OPEN on the mutants alone, and the strict antenna check passes on both
  final layouts (no gate of the channel over any rule, one of the top's
  own at 202.3).
* ``top_mutants_01.rst``: four runs of the top's unchanged mutant check
  read 26, 26, 25 and 25 of 30, as the analysis that sets mutant 29 aside
  ends inside or outside its CPU limit; the pending row becomes a
  ``tool:`` row and CI leaves the top's mutants to ``make signoff``.

The clock tree rows give the flow's own figures after the repair that
follows the tree, at both corners with placement parasitics, and their area
includes the clock and hold buffers. The overflow of top_route_01 is that of
a global route without rip-up iterations, since the flow's own run did not
finish.

The channel's route rows read the flow's own extraction
(``6_final.spef``) in one session a corner, as ``make channel-views`` does.
Their setup figures are the slow corner's, and their hold is the worse of the
slow and fast corners (the fast one in all three). Overflow is that of the
global route, and DRC counts the detailed router's violations. Run 01 is the
first detailed route, 02 the same after one round of repair by
``repair_timing`` on the routed database, and 03 after the round that the
flow now runs. Runs 04 and eco_01 are on the 480 um hub outline. That
extraction is nominal, and sign-off, which scales it by 1.12 at the slow
corner, read -0.074 ns on run 04 (``channel_route_02.rst``). The ECO row is
the one that sign-off judges.

The clean_01 and clean_02 rows give sign-off's figures for the channel
(setup at slow, hold at any corner, standard-cell area). For the top, the
first clean_01 row gives the figures that its functional ECO pass printed
when its stage check failed it, with the route stage's overflow and
violations, and the second the sign-off run on the finished ECO (setup and
hold over both modes and all corners). The first clean_02 top row gives the route
stage's overflow and violations and the figures that the ECO's functional
pass printed on its first extraction, and the second the sign-off run on
the finished ECO, with its standard-cell area. The first clean_02b row
gives the functional check's setup on the shift pass's result and the
hold that the pass printed last, read with the partition inputs' 0.12 ns
of uncertainty; the second gives sign-off's figures as for clean_02.
The clean_03 rows read as those of clean_02b. The clean_04 top row gives
what the ECO's functional pass printed on its last extraction (setup over
every endpoint, the reset synchronizers' recovery included), with the
route stage's overflow and violations; the clean_04b, clean_05 and
release_10 rows read as clean_04's. The first antenna_01 row gives the
functional check's setup and hold after the partition antenna stage. The
release_11 functional row gives the functional check after the shift pass,
and its last row the sign-off run after the partition hold stage.
The top_route_07 row gives the flow's shift hold at fast after the test's
last round.

The top's route rows from top_route_04 give the figures that the ECO stage
prints on its last extraction, scaled as sign-off scales it: setup in the
functional mode and hold in the mode of the pass (top_route_05: functional
setup after its functional pass, which is a recovery path that the flow's
two-corner session times wrongly, and shift hold after its shift pass). The
sign-off rows give sign-off's own worst setup (functional, slow) and worst
hold (any mode and corner); the area of top_signoff_03 is that of the
standard cells alone.

Run 03 is the channel on a newer RTL with the setup repair in the flow. The
worst paths of runs 01, 04 and 02 are in ``channel_place_01_paths.txt``,
``channel_place_04_paths.txt`` and ``top_place_02_paths.txt``.
