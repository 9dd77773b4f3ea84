Release 12: the chain from an empty folder with the memory antenna diodes
=========================================================================

Run release_12 is one ``make release RELEASE_RUN=release_12`` at 10 flow
threads (``NUM_CORES``) in a fresh clone whose ``build/`` links to an empty
folder under ``/var/cache``, with the lock beside the clone. It builds both
levels with the memory antenna diodes (``flow/scripts/memory_diodes.tcl``):
a diode beside each memory input, past the row cut, the input's own tie
cell moved there where a constant drives it, a diode beside each gate that
a memory output drives, and, before every reroute, a buffered input's
diode put back on its pin's net.

Starts
------

The chain was started four times in the same folder, each time going on
from the stages that the new commit left unchanged
(``build/signoff/release.log``)::

    2026-12-25 22:11:58 release: start at eba0ef5
    2026-12-25 22:16:54 release: start at 326d5f0
    2026-12-25 22:24:02 release: start at 0542d7e
    2026-12-25 23:06:39 release: channel views done
    2026-12-25 23:12:12 release: start at 545abe9

* eba0ef5 (the channel's diodes alone, under their first script's own
  names) reached the channel's detailed route; the shared script of
  326d5f0 was in the tree before that route's hook read it, but its global
  route had already read the first script, so the global route and every
  stage after it were deleted and the chain started again.
* 326d5f0 left the memories' tied inputs with their tie cells by each
  memory's origin: a probe of its global route read 618 tie-driven memory
  inputs, the farthest tie cell 593 um from its pin
  (``u_accumulate.u_memory_i`` ``B_DIN[14]``). 0542d7e moves each such tie
  cell beside its pin, and the global route ran again.
* 0542d7e reached the channel's views. A probe of its final channel read
  ``u_code.u_code_memory`` ``A_DIN[21]`` behind ``hold10977`` with its
  diode ``memory_antenna_193`` left on the driver's net ``code_data[21]``,
  25 um from the pin, and no diode on the pin's own net. 545abe9 puts such
  a diode back before every reroute (``move_memory_diodes``); the channel's
  route stage and everything after it were deleted, and the top, which had
  only started its synthesis, with them.
* f665c85 (the ECO passes and the partition hold stage fail on a bare
  memory input) and 77d5a43 (the CI case and documents) were pulled into
  the clone before the channel's route stage sourced its repair script, so
  the channel's route stage onward ran at f665c85 or later;
  ``build/flow/stages.log`` names the commit of each stage.

Every stage before the channel's global route is the same in all four
starts: synthesis, floorplan, placement and clock tree ran once, at
eba0ef5, and no later commit changes a file that they read.

Channel
-------

Global route placed the diodes and moved the tie cells::

    [INFO FLW-1022] Placed 248 antenna diodes at 3 memories: 152 inputs, 96 gates that their outputs drive; moved 618 tie cells beside their inputs

The route stage's repair and the ECO kept every memory input covered; the
ECO's first reroute put one diode back::

    [INFO FLW-1023] Moved 1 memory antenna diodes to the nets of their memory pins, 5 left elsewhere, 0 memory inputs with neither a diode nor a tie cell
    [INFO FLW-0971] Worst setup 0.081 ns, worst hold 0.031 ns, 0 slew and capacitance violations
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit, 0 memory inputs without a diode

The five left elsewhere are output-side diodes whose gates a wire or ECO
buffer took over; they stay on the buffered memory output's net beside
the gates. A probe of the final channel (``eco/6_final.odb``) read every
one of the 152 signal inputs with its diode, the farthest 48.6 um from its
pin (``u_accumulate.u_memory_q`` ``A_DIN[30]``), and every one of the 618
tied inputs with its own tie cell, the farthest 50.5 um away
(``A_BM[14]`` of the same memory).

Strict antenna check on the channel
-----------------------------------

``python3 scripts/antenna_check.py --level corr_channel --threads 2`` on
the channel's final GDS, run by hand beside the top's flow as soon as that
GDS was written (23:50 to 23:59)::

    corr_channel  -                -      -                       no gate over any antenna rule  pass
    1 passed, 0 failed

Runs release_10, release_11 and release_11b read the channel's
``u_accumulate.u_memory_q`` ``A_CLK`` at 225.4 with this check.

The kit's deck edited by ``sed`` as the sign-off command's help (section
closing, ihp-sg13g2) gives it, run alone with ``klayout -b`` on the same
GDS (00:07 to 00:16, at the deck's own 15 threads beside the top's flow),
wrote a report with its 31 rule categories and 0 items.

The channel's routed picture in ``doc/images/corr_channel_route.png`` is
this run's, scaled from the flow's ``final_routing`` picture of the ``eco``
variant as ``make images`` does.

Channel sign-off
----------------

``signoff run signoff/corr_channel.toml -j 4 --record``, by the chain
beside the top's flow::

    PASS  antenna      1 of 1 items passed, 69 s
    PASS  lvs          11 of 11 items passed, 576 s
    PASS  drc          3 of 3 items passed, 621 s
    PASS  mutants      2 of 2 items passed, 746 s
    figures: ... cell_area_um2=7.3601e+05 wire_length_um=2.2302e+06 power_mw=63.96 period_ns=7.1428 setup_slack_ns=0.19192 hold_slack_ns=0.031144 ...
    SIGNOFF PASS corr_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The top started on the channel's views at 23:51 and reached its global
route at 23:59 with the memory diodes beside the partition diodes::

    [INFO FLW-0971] Placed 824 antenna diodes at the partitions' pins
    [INFO FLW-1022] Placed 154 antenna diodes at 2 memories: 90 inputs, 64 gates that their outputs drive; moved 222 tie cells beside their inputs

Global routing ended with no overflow on any layer, and detailed routing
with 0 violations after 48 min 32 s (23:59 to 00:49); its GDS was written
at 00:53.

The functional pass of the closing ECO ran from 00:53 to 02:28. Its first
reroute, after 227 antenna diodes, stood on one router worker for about
50 min (no line written from 01:06 to 02:00, one core busy). The
alignment found no delay cell in front of the ``clk_smp`` root to take
out, and the ports' ``clk_smp`` registers stayed 0.26 to 0.28 ns after
the partitions'::

    [INFO FLW-0948] clk_smp registers u_channel_port* at 3.575 ns and partition registers at 3.293 ns (slow, measured alone) after 0 delay cells added and 0 removed at clk_smp_root_buffer
    [INFO FLW-0948] clk_smp registers u_channel_port* at 3.573 ns and partition registers at 3.315 ns (slow, measured alone) after 0 delay cells added and 0 removed at clk_smp_root_buffer
    [INFO FLW-0971] Worst setup 0.108 ns, worst hold 0.043 ns, 0 slew and capacitance violations
    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit, 0 memory inputs without a diode

Every reroute of the pass found every memory input covered (``Moved 0
memory antenna diodes ... 0 memory inputs with neither a diode nor a tie
cell``); 26 output-side diodes stand on buffered memory outputs' nets.
The remaining stages of the closing ECO ran without a stop, each with
clean stage checks, and the top's flow ended at 03:13:34, 5 h 2 min after
the chain's first start and 4 h 1 min after its last:

=========================== ========== ==============================================
Stage                       Ends       Notes
=========================== ========== ==============================================
functional budget           02:29      482 endpoints within 3 ns
shift pass                  02:57      setup +0.468 ns, hold +0.026 ns (shift), 21
                                       diodes in its antenna rounds
electrical session          02:58      0 cells upsized or buffered
functional check            02:58      setup +0.668 ns (slow), hold +0.070 ns (fast)
partition antenna stage     03:04      219 diodes on 320 gate pins, hold +0.071 ns
partition hold stage        03:11      0 delay cells, 0 pins under 0 ns
top GDS (``eco``)           03:14
=========================== ========== ==============================================

::

    [INFO FLW-0976] Stage checks: 0 slew and capacitance misses, 0 fanout misses, 0 antenna nets, 0 register clock pins over the slew limit, 0 memory inputs without a diode
    [INFO FLW-0992] Stage checks: 219 diodes placed, 0 antenna nets, 0 routing violations, functional hold 0.071 ns
    [INFO FLW-1004] Stage checks: 0 delay cells, 0 partition pins under 0 ns, 0 antenna nets, 0 routing violations, 0 memory inputs without a diode

Strict antenna check on the routed top before its closing ECO
-------------------------------------------------------------

``python3 scripts/antenna_check.py --gds .../base/6_final.gds --topcell
corr_top --threads 4`` on the routed top before its closing ECO (02:27 to
03:07, beside the ECO) read 99 gate fingers within the tolerance and 389
over it, every one in the top's own cells, the worst at 2,308.8. No gate
inside a partition or at a memory was listed. The closing ECO's antenna
rounds and the partition antenna stage act after this layout; the check
on the final layout decides.

Strict antenna check on the final top
-------------------------------------

``python3 scripts/antenna_check.py --level corr_top --threads 3`` on the
top's final GDS, run by hand as soon as it was written (03:14 to 03:53),
beside the chain's sign-off runs and checks::

    corr_top  (2773.1,439.07;2773.1,439.49;2773.23,439.49;2773.23,439.07)      Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2  202.3  marginal, within the tolerance  pass
    corr_top  (2773.1,441.035;2773.1,441.455;2773.23,441.455;2773.23,441.035)  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2  202.3  marginal, within the tolerance  pass
    2 passed, 0 failed

No gate inside a partition or a memory is listed: the channel's cells
inside the top carry none, as in the channel's own check. Of the 389 gate
fingers over the tolerance on the routed top before the ECO, none is left.
The two fingers at 202.3 belong to one of the top's own gates. The check
inside ``make checks`` runs the same script on the same two files.

Top sign-off
------------

``signoff run signoff/corr_top.toml -j 4 --record``, by the chain::

    PASS  antenna      1 of 1 items passed, 110 s
    PASS  slack        39 of 39 items passed, 620 s
    PASS  lvs          11 of 11 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1477 s
    OPEN  mutants      1 of 2 items passed, 2449 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    figures: ... cell_area_um2=7.6693e+05 wire_length_um=4.4997e+06 power_mw=288.44 period_ns=7.1428 setup_slack_ns=0.31587 hold_slack_ns=0.053161 ...
    SIGNOFF OPEN corr_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Clock slew 110.3 ps at typical, IR drop 1.671 mV (0.139%), coverage 98.9%
of lines and 98.3% of branches, control mutants 16 of 20, survivors 2,
11, 18, 29 and 32 as in release_11 and release_11b. The release run
(``--release -j 4``) said ``SIGNOFF FAIL corr_top (not signed off): 30
passed; failed: mutants``, with the same 25 of 30. The channel's release
run said ``SIGNOFF PASS corr_channel: 30 passed``, 28 of 30 and 14 of 20
in control.

Project's checks
----------------

``make checks`` (4 jobs) on both final databases, with sign-off's
extraction:

============================== ===================================================
Check                          Outcome
============================== ===================================================
floorplan, channel and top     0 failures each
reset check                    22 passed, 0 failed
scan shift, channel and top    4 and 13 passed, 0 failed
flat timing                    32 passed, 0 failed: ``func`` setup +0.192 ns (slow),
                               hold +0.031 ns (fast); ``shift`` hold +0.031 ns
                               (fast)
crossing report                43 passed, 0 failed; ``clk_smp`` to ``clk_core``
                               setup +0.878 ns (slow)
alignment report               22 passed, 0 failed; ``clk_smp`` +0.293 ns (slow),
                               -0.239 ns (fast)
strict antenna check           channel: no gate over any antenna rule; top: 2
                               passed, 0 failed (one own gate at 202.3), the
                               figures of the runs by hand above
============================== ===================================================

``make checks`` ended at 04:18 with status 0. ``make handoff-files
CHANNEL_RUN=release_12 TOP_RUN=release_12`` then wrote and checked both
levels' views from the same databases: 35 of 35 checks on the channel and
43 of 43 on the top, ``adc_clk`` through the view within 0.036 ns of the
database (slow, fall). The chain ended at 04:26:47::

    release: corr_channel: SIGNOFF PASS corr_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release: corr_channel_release: SIGNOFF PASS corr_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release: corr_top: SIGNOFF OPEN corr_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    release: corr_top_release: SIGNOFF FAIL corr_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    release: checks, exit status 0
    release: handoff, exit status 0

``make release`` therefore fails, on the top's mutants alone.

Against release_11b
-------------------

============================== ================================ ===============
Figure                         release_11b                      release_12
============================== ================================ ===============
channel setup / hold (ns)      +0.177 / +0.031 (release_11)     +0.192 / +0.031
top setup (ns)                 +0.182                           +0.316
top hold (ns)                  +0.028                           +0.053
top power (mW)                 289.9                            288.4
top cell area (um2)            764,220                          766,930
clock slew (ps)                98.8                             110.3
strict antenna check           channel 225.4, 4 failed          2 passed, 0 failed
``clk_smp`` alignment, slow    -0.394 ns                        +0.293 ns
============================== ================================ ===============

The routed top's picture in the README (``doc/images/corr_top_route.png``)
is this run's, scaled from the flow's ``final_routing`` picture of the
``eco`` variant as ``make images`` does.

What the run does not show
--------------------------

* The top is not signed off: its mutants stay open under the ``tool:``
  row (25 of 30).
* The chain was started four times in the same folder as the flow
  changed (above); no single start ran every stage.
* The top's routed database before its closing ECO fails the strict
  antenna check at 389 gate fingers; only the final layout passes, so a
  layout taken before the ECO's antenna rounds and partition antenna
  stage is not clean.
* The integration notes (``doc/integration.rst``) still give release_11b's
  clock arrivals and views, naming that run; this run's hand-off is not
  yet written into them.
