Project checks
==============

The sign-off command judges most of the design. The scripts in ``scripts/``
cover what it does not measure: a four-state reset simulation, a scan shift
simulation through every chain, and timing across the hierarchy with the
crossing, divider alignment and clock tree reports. Each script prints its
progress, a table of its figures and a last line ``N passed, N failed``. It
exits non-zero on any failure, and also when a tool is missing, a file cannot
be read, a tool stops with an error or a run times out. Scratch files go to
``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Script and report
     - What it checks
     - Limit
   * - ``reset_check.py``
     - Control outputs after reset (RTL, Icarus)
     - Never X or Z
   * - ``scan_shift.py``
     - Every scan chain, shifted in ``shift`` mode
     - Pattern out after exactly the chain's length, no reset during the shift
   * - ``timing_checks.py``, flat
     - Setup and hold of the flat block, both modes, both corners
     - Slack at least 0
   * - ``timing_checks.py``, crossing
     - Paths among ``clk_core``, ``clk_half`` and ``clk_smp``
     - Slack at least 0, every path timed, each multicycle with a reason
   * - ``timing_checks.py``, alignment
     - Divided clock edges at the crossing registers
     - Within 0.7 ns of the ``clk_core`` edge at the partner
   * - ``timing_checks.py``, clocks
     - Insertion delay and skew of each ``func`` clock
     - At most 5.1 ns and 0.7 ns
   * - ``antenna_check.py``
     - Cumulative antenna ratio of every gate in each level's final GDS, with the kit's antenna deck made strict about the layer at which a diffusion joins the net
     - The kit's 200 (Ant.b); up to 220 stands as marginal

Four-state reset check
----------------------

The check simulates ``corr_top`` from ``rtl/`` in Icarus Verilog, with the
PDK's SRAM and cell models compiled with ``-DFUNCTIONAL``. Every input that is
not a clock or a reset is X. ``test_mode`` is held at 0, because it selects the
clock at every root mux and an unknown select leaves every clock unknown. The
bench runs ``clk_core``, ``clk_fab`` and ``scan_clk`` throughout and applies
three resets: both together for 8 ``clk_core`` cycles, then ``fab_rst_n``
alone for 8 ``clk_fab`` cycles, then ``rst_n`` alone for 8 ``clk_core``
cycles, with about 1,500 ``clk_core`` cycles after each. ``cfg_valid`` and
``wav_ready`` are X while ``clk_fab`` is in reset and 0 otherwise. The
fabric side sees ``rst_n`` only after its synchronizer, so an unknown
``cfg_valid`` then would be a fault of the processor, not of the block.

From the second cycle of the first reset to the end, the bench samples these
outputs in the middle of every ``clk_core`` and ``clk_fab`` cycle:
``cfg_ready``, ``wav_valid``, ``wav_last`` and ``adc_clk`` at the ports, and
``dump_ready``, ``dump_valid``, ``dump_last`` and ``ch_status`` of each
partition, read through hierarchical references. A single sample with an X or
Z bit fails that signal. The check also fails if ``adc_clk`` never rises or
``cfg_ready`` is never high, so that stopped clocks cannot pass. The
RTL is compiled with ``-DSYNTHESIS``, which leaves out its concurrent
assertions, because Icarus cannot parse them. The main testbench runs them.

Run it with::

    python3 scripts/reset_check.py

It takes about 10 seconds. ``--replace FILE`` compiles FILE in place of the
RTL file of the same name, which is how the failing case below is run.

Scan shift simulation
---------------------

The check reads a level's netlist, traces each chain from ``scan_in[k]``
through the scan flops' ``SCD`` pins, buffers, inverters and the partitions'
own chains to its ``scan_out`` bit, and then shifts a 128-bit seeded random
pattern through every chain at once in Icarus, with the PDK's cell and SRAM
models. The bench holds ``test_mode`` and ``scan_en`` at 1 and the resets
inactive, toggles ``scan_clk`` (at a partition, its ``clk_core`` port), and
holds ``clk_core`` and ``clk_fab`` at 0. Every other input is X.

Every register starts unknown, so a chain of length L must show X for its
first L cycles and then the pattern, bit for bit, with the inversion that the
trace found. An item fails on any of these:

* a chain that cannot be traced, that ends on another ``scan_out`` bit than
  its own, or that passes a net with more than one driver;
* a known bit before cycle L, or a wrong bit after it;
* a flip-flop whose reset or set pin is not 1 at a rising clock edge while
  the bench shifts;
* a flip-flop of the level that is on no chain;
* a chain length that differs from the one the database records.

The check runs on a run-time copy of the cell models in which every flip-flop
output has a delay of 10 ps. Without it a flop behind more clock buffers than
its neighbour takes the neighbour's new value in a zero-delay simulation. The
same copy adds the reset monitor to each flip-flop model.

Without ``--netlist`` the check takes each level's furthest database from
global placement on (a later stage that is older than an earlier one is left
from a previous run and passed over), writes its netlist with OpenROAD, and
reads the chain lengths stored in it. Run it with::

    python3 scripts/scan_shift.py --level corr_top
    python3 scripts/scan_shift.py --level corr_channel

At the top, the netlists of both levels are linked, and the partitions'
chains are simulated where they stand. The top takes about 3 minutes to
compile and 8 minutes to shift on one core. A partition alone takes under
2 minutes.

Timing reports
--------------

``timing_checks.py`` links the top and the partition netlists flat in OpenSTA,
reads each level's parasitics (the partition's once for each instance with
``-path``), reads the committed SDC of the mode, and runs one session for each
mode and corner. The uncertainty and the 5% derates are the SDC's own. The
inputs are chosen as follows, and the tables say which were read:

* sign-off's own netlist and extracted parasitics of each corner
  (``build/signoff/LEVEL/layout/final.v`` and ``parasitics/CORNER.spef``),
  where they are newer than the flow's final database;
* otherwise the flow's ``6_final.odb`` with its ``6_final.spef``;
* before routing, the furthest placed database, with parasitics estimated
  from placement (one RC set for both corners).

Clocks are propagated only when both levels have a clock tree (stage
``4_1_cts`` or later). Before that the flat and crossing reports use ideal
clocks, and the alignment and clock reports fail, because there is no edge to
measure. ``--database LEVEL=PATH`` reads a database of your own in place of
the flow's.

Flat timing
~~~~~~~~~~~

For ``func`` and ``shift`` at the slow and the fast corner, the report gives
the number of timed endpoints, the failing ones, the total negative slack and
the worst slack with its endpoint, for setup (with recovery) and for hold
(with removal). Paths inside a partition are timed with the top's clock tree
in front of them, which the levels' own runs do not see.

The top's port budgets count from the register that sign-off counts them
from (see the specification, "Clocks and modes"). Linked flat,
``at_mean_arrival`` would also average the partitions' registers, so the
session replaces the reference pin that the SDC passes, and a note under the
table names both registers and both means for each mode and corner. Every
failing endpoint is listed below its table with its slack and start point,
and so are the endpoints that a false path cut, the alignment pairs over
0.7 ns, and the clock sinks over the insertion limit or more than 0.7 ns after
the earliest. The check also fails if a tool prints a line other than its
progress and Warning 1010 for ``clk_half`` and ``clk_fab``, or if a session's
result cannot be read. Run the reference's failing cases with
``python3 tests/test_timing_reference.py --jobs 2``. It needs a sign-off run
on the current layout for its mean comparison, and takes about 7 minutes.

Crossing report
~~~~~~~~~~~~~~~

In ``func`` at both corners, every path between two of ``clk_core``,
``clk_half`` and ``clk_smp`` is grouped by its launch and capture clock. The
report gives the endpoints of each group and its worst setup and hold slack.
A path cut by a false path or a clock group leaves no trace in the timer, so
the session reads the SDC with those two commands held back, counts the
endpoints of each group, and only then applies them. The difference is the
``cut`` column. Every group must meet both checks with nothing cut. The func
SDC is also read as text: each ``set_multicycle_path`` must have a written
reason in the comment right above it, and a false path or clock group that
names two of these clocks fails. No multicycle is planned.

Divider alignment report
~~~~~~~~~~~~~~~~~~~~~~~~

Each crossing path between ``clk_core`` and a divided clock pairs a divided
clock register with its ``clk_core`` partner. For each pair the report takes
the arrival of the rising edge at both clock pins, midway between the early
and the late arrival, and gives the offset of the divided edge from the
``clk_core`` edge. The worst offset of each divided clock must lie within
0.7 ns at both corners. Pairs come from up to 256 start points for each
endpoint. A note says where an endpoint had more.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

For each clock of ``func`` that reaches a register, at both corners, the
report takes the arrival at every register and macro clock pin, partitions
included, measured from the block's clock port and midway between early and
late. The latest arrival must be at most 5.1 ns, and the spread between the
earliest and the latest sink at most 0.7 ns. The divider registers, whose
outputs are the sources of ``clk_half`` and ``clk_smp``, are clocked early on
purpose. They are left out of the ``clk_core`` spread and listed in a note,
and still held to the insertion limit.

Run the reports with::

    python3 scripts/timing_checks.py --jobs 4
    python3 scripts/timing_checks.py --reports crossing,alignment --modes func

A session takes about 3 minutes at this size, and four run side by side with
``--jobs 4``.

Strict antenna check
--------------------

The kit's antenna deck gives a gate the limits of a protected gate as soon
as any diffusion joins its net, on whatever layer. Where a partition drives
a net of the top, its output transistor reaches the partition's pin only
through the partition's own upper metal, so the top's lower wires to a gate
gather charge with no diffusion on them while they are etched, and the
deck passes the gate. Sign-off's antenna check passes it too, and so does
OpenROAD's ``check_antennas``, which reads the partition's pin as a
diffusion on the pin's layer. The check runs a copy of the kit's deck,
written at run time into ``build/checks/antenna/`` from ``$PDK_ROOT``, in
which a layer's area counts toward a gate's ratio only while no diffusion
has joined its net through that layer and those below, and no net counts as
protected as a whole. The sign-off command's own help (section closing, on
this kit) gives the same edits and lets a ratio up to 220 stand against the
kit's 200 with them; the check lists every gate over 200, passes it as
marginal up to 220 and fails it above, and fails any item of the deck's
other antenna rules. A gate inside the partition's cell is reported once and
stands in all four placements.

Run it with::

    python3 scripts/antenna_check.py --threads 4
    python3 scripts/antenna_check.py --gds FILE --topcell CELL

The deck runs on one core whatever the thread count: 8 minutes on the
channel and 24 on the top. ``make checks`` runs it on both levels, and
``make antenna-check`` alone.

Failing cases
-------------

Each check was seen to fail on a bad input kept in ``tests/cases/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Case
     - Fault
     - Seen
   * - ``channel_status.sv``
     - ``address_flag`` left out of the reset
     - ``ch_status`` of every partition X in 6,112 of 6,145 samples
   * - ``scan_bad_channel.v``
     - A flop held in reset while ``scan_en`` is high, and a ``scan_out`` bit that keeps its tie cell
     - Chain 0: reset seen, 2 known bits before cycle 3, 58 wrong bits. Chain 1: two drivers, 66 wrong bits
   * - ``timing_port_hold.sdc``
     - 5 ns of output hold in ``shift`` from the reference register
     - All 45 outputs fail at both corners, worst -4.808 ns at slow and -4.911 ns at fast
   * - ``antenna_case.py``, ``antenna_bad``
     - An ``sg13g2_inv_1`` whose input carries a 2 x 175 um Metal2 plate that no diffusion joins
     - Both gate fingers over the tolerance at 1,447.9, 0 passed, 2 failed
   * - ``antenna_case.py``, ``antenna_late``
     - The same plate, joined to the inverter's own output diffusion through Metal3 only; the kit's own deck reports nothing
     - Both gate fingers over the tolerance at 1,447.9, 0 passed, 2 failed
   * - ``antenna_case.py``, ``antenna_good``
     - A 2 x 10 um plate, as a case that must pass
     - No gate over any antenna rule, 1 passed
   * - ``memory_diodes_case.tcl``
     - On the placed channel with its memory diodes, the diode of ``u_code.u_code_memory.u_macro/A_DIN[21]`` moved to a net of its own, as a repair that buffers the input leaves it
     - ``bare_memory_inputs`` names that one input, and ``move_memory_diodes`` moves 1 diode back onto the pin's net; before the fault, 0 inputs bare after 248 diodes placed and 618 tie cells moved
   * - ``timing_bad.sdc``
     - 5 ns of setup uncertainty on ``clk_core``, a false path and a multicycle inside the family, 1 ns of source latency on ``clk_half`` and 6 ns on ``clk_fab``
     - 476 ``clk_half`` to ``clk_core`` endpoints cut at both corners, and both exceptions fail the exceptions table. On a trial clock tree the ``clk_fab`` insertion read 9.1 ns, against 3.1 ns without the case

Run them with::

    python3 scripts/reset_check.py --replace tests/cases/checks/channel_status.sv --work build/checks/reset_bad
    python3 scripts/scan_shift.py --level corr_channel --netlist tests/cases/checks/scan_bad_channel.v --work build/checks/scan_bad
    python3 scripts/timing_checks.py --modes func --extra-sdc tests/cases/checks/timing_bad.sdc --work build/checks/timing_bad
    make test-antenna-check
    make test-memory-diodes

``tests/cases/checks/antenna_case.py`` writes the three antenna layouts at
run time from the kit's inverter, and ``make test-antenna-check``, which CI
runs, fails unless the first two fail and the third passes. The kit's own
deck reported 12 items on ``antenna_bad`` and none on ``antenna_late``.
``make test-memory-diodes``, which CI also runs on the channel it places,
fails unless the memory diodes leave no input bare and the check and its
repair find and mend the fault. The same check fails the flow's ECO passes
and the top's partition hold stage (FLW-0977, FLW-1005).

Each must exit non-zero with the failures above. The trial clock tree was
built outside the flow only to try the alignment and clock reports, and its
figures say nothing about the design.

Results
-------

These are the results of ``make checks`` in run release_12 (commit
77d5a43, ``runs/release_12.rst``) on the final databases of both levels
of that chain from an empty folder, with sign-off's extraction; the strict
antenna check's figures are those of the same script run by hand on the
same final GDS files as soon as each was written. The results of earlier
runs are in their records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Outcome
   * - ``check_floorplan.py``, channel and top
     - 0 failures: utilization 53.0%, macros on their edges and turned as
       planned, keep-outs, channels of 39.8 um, ports on their edges,
       ``clk_core`` at the SW corner, routing layers, every flop on a chain,
       chains 8 and 9 of 2,835 flops each ending on no synchronizer's first
       stage.
   * - ``reset_check.py``
     - 22 passed, 0 failed: every control output stays known through the
       three resets.
   * - ``scan_shift.py --level corr_channel``
     - 4 passed: both chains shift 3,310 flops each from ``scan_in`` to
       ``scan_out`` with no unknown bit and no reset, and no flop is left off
       a chain.
   * - ``scan_shift.py --level corr_top``
     - 13 passed: ten chains, eight of 3,310 flops through the partitions
       and two of 2,835 through the top, with no unknown bit, no wrong bit
       and no reset, and no flop left off a chain.
   * - ``timing_checks.py``, flat
     - 32 passed, 0 failed. ``func`` setup +0.192 ns at slow
       (``u_channel0/g_correlator[4].u_correlator.sum_i[49]``) and +2.198 ns
       at fast, ``func`` hold +0.031 ns at fast (``A_DIN[7]`` of
       ``u_channel0``'s in-phase coherent memory) and +0.132 ns at slow
       (``A_DIN[16]`` of ``u_channel1``'s code memory), ``shift`` hold
       +0.031 ns at fast (``A_DIN[7]`` of ``u_channel1``'s in-phase
       coherent memory) and +0.132 ns at slow (``wav_valid``).
   * - ``timing_checks.py``, crossing
     - Every group timed, nothing cut, no multicycle path. The worst setup
       is +0.878 ns (``clk_smp`` to ``clk_core``, slow) and the worst hold
       +0.350 ns (``clk_half`` to ``clk_core``, fast).
   * - ``timing_checks.py``, alignment
     - Pass: ``clk_half`` +0.292 ns (slow) and -0.092 ns (fast), ``clk_smp``
       +0.293 ns (slow) and -0.239 ns (fast) at the crossing registers,
       against 0.7 ns, over 1,046 and 455 register pairs.
   * - ``timing_checks.py``, clocks
     - Pass: insertion at slow ``clk_core`` 3.664 ns, ``clk_half`` 3.761 ns,
       ``clk_smp`` 3.812 ns, ``clk_fab`` 1.929 ns, each within 5.1 ns; skew
       at slow ``clk_core`` 0.558 ns, ``clk_half`` 0.662 ns, ``clk_smp``
       0.457 ns, ``clk_fab`` 0.252 ns. The dividers feed clock sources and
       are left out of the ``clk_core`` skew (arrival 0.355 ns).
   * - ``crossing_report.py``
     - 43 passed, 0 failed.
   * - ``alignment_report.py``
     - 22 passed, 0 failed.
   * - ``antenna_check.py``
     - Channel: no gate over any antenna rule, 1 passed, 0 failed. Top:
       2 passed, 0 failed, the only gate over 200 one of the top's own at
       202.3 (two fingers), within the tolerance of 220; no gate inside a
       partition or a memory is listed.

