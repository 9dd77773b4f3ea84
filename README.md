# Duboisia-CORR

Duboisia-CORR is the closed-loop specular tracking correlator of a spaceborne
GNSS-R altimetry receiver, in IHP SG13G2 at 140 MHz. Four hardened
`corr_channel` partitions correlate 4-bit I/Q samples at 35 MS/s against a
local GPS L1 C/A or Galileo E1 BOC(1,1) replica at 96 lags each, and the
`corr_top` hub turns their coherent sums into power waveforms, retracks the
leading edge of each, closes a DLL and an FLL per channel, and exchanges
packets with the processor. The block holds 14 SRAMs: a code memory and two
coherent accumulators in each partition, and two incoherent accumulators in
the hub.

<img src="doc/images/corr_top_route.png" alt="corr_top routed" width="600">

The routed top of run clean_02 after its closing ECO, as sign-off judged
it. The routed channel at the end of this page is from the same run.

**The block is not signed off.** One `make signoff` from a clean checkout
(run clean_02, `runs/clean_02.rst`) built both levels to GDS, ECOs
included, at 10 threads: the channel's stages and sign-off and the top's
stages through detailed routing at commit 8e93412, then the top's ECO, its
sign-off and the project's checks at 835706f, which changed only
documents. The channel partition says SIGNOFF
PASS. The top says SIGNOFF FAIL on two items and OPEN on its mutants:

* `slack`: one functional setup path at the slow corner misses by
  0.398 ns, from the fourth channel port's `clk_smp` register into
  `u_channel3`. The ECO's shift pass, which times only the shift
  constraints, put two delay cells (2.4 ns) on it while holding the
  partition inputs to 0.12 ns of hold uncertainty, and the partition's
  antenna diode left 800 um of wire on the flop's net.
* `clocks`: five register clock pins reach 198.63 ps of slew at the
  typical corner against 150, behind one buffer of the shift pass's skew
  repair that drives registers 320 um apart.
* `mutants`: 25 of 30 against 26, each survivor argued unreachable from
  the block ports (`signoff/pending`).

The project's own checks on the same databases passed except where that
one path reaches them: flat timing (30 of 32, functional setup at slow
inside `u_channel3`, worst -0.938 ns) and the crossing report (41 of 43).
Shift hold across the levels, the `clk_smp` and `clk_half` spread, the
divider alignment, the reset check, both scan shifts and the floorplan
targets passed. Fixes for both sign-off failures are committed and have
not run in a full pass: the shift pass now moves each partition input's
antenna diode onto its pin's net after hold repair, groups the skew
buffers' registers by place, repairs clock slew in every round, and fails
on a clock pin over its slew limit, keeps its hold repair inside each
path's functional setup slack, and a session of its own fails the stage on
a functional setup or hold miss (it fails the shift result of clean_02 at
-0.522 ns and passes its functional pass). `signoff run --release` fails
for the channel on its control mutants (12 of 20 with its own bench,
against 14), and was not run for the top, whose normal run fails. No release has been made. The status of every
target is in the table below and every open item in `signoff/pending`. The
RTL is frozen at commit 4946733 (see the specification's section "RTL
freeze").

## Targets and results

Unless a row names another, the run is clean_02 (`make signoff`, commits
8e93412 and 835706f).

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput | 4.0 `clk_core` cycles per sample | 4.000 | testbench `test=workload` in the top's sign-off | met |
| Loop latency, four intervals ending together, peaks at the last lag | 3,000 `clk_core` cycles | 1,976 | same | met |
| Testbench runs | all pass | top 11 of 11, channel 10 of 10, and the partition bench from two seeds | both sign-off runs | met |
| Coverage | 90% of lines and branches | channel 100% of lines and branches with both benches (99.2% of lines with its own bench alone), top 98.8% of lines and 98.2% of branches | both sign-off runs | met |
| Mutants | 26 of 30 in the all-modules draw, 14 of 20 in control | channel 28 of 30 and 14 of 20 with the partition testbench, 12 of 20 in control with its own bench alone, which binds at a release; top 25 caught, 4 equivalent and 1 set aside of 30 (bar 26), each survivor argued unreachable from the block ports | both sign-off runs; channel `--release` on the same build | channel met outside a release, open at a release; top open in `signoff/pending` |
| Lags per channel | 64 to 128, nearest 16,000 cells | 96 (11,747 cells at 64, 15,892 at 96, 20,342 at 128) | first Yosys count of `corr_channel`, 168e8f7 | met |
| Partition outline | 1,657,200 um2 at most | 1,657,188 um2 (1,026.72 x 1,614.06 um, 53.0% at the floorplan) | channel sign-off | met |
| Top outline | 9,113,500 um2 at most, width over height 1.98 to 2.02 | 9,113,459 um2 (4,267.20 x 2,135.70 um, 1.998), hub 476.3 um | top sign-off | met |
| Channels between partitions | 40 um at most | 39.84 um | `scripts/check_floorplan.py` in `make signoff` | met |
| Channel sign-off, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +0.177 ns, hold +0.031 ns, power 63.3 mW, DRC, LVS, antenna, IR drop, gatesim, mutants; the same figures in clean_01 | `make signoff-channel` (`signoff run signoff/corr_channel.toml -j 10 --record`) | met |
| Top global and detailed route | no overflow, no violations | 0 overflow, 0 violations (2 h 47 min of detailed routing) | `make top-gds` | met |
| Top closing ECO | stage checks clean | functional pass: 0 slew, capacitance, fanout and antenna misses, hold +0.005 ns; shift pass: the same stage checks clean, hold -0.054 ns read with the partition inputs' 0.12 ns, 5 register clock pins over its 0.16 ns | `make top-eco` | stage checks met; functional timing and clock slew joined the stage checks after this run, not yet run |
| Top sign-off, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF FAIL: setup -0.398 ns (one endpoint), clock slew 198.63 ps at typical (5 of 5,667 pins); hold +0.016 ns, power 285.8 mW, antenna, electrical, DRC, LVS, routing, IR drop, gatesim, equivalence and levels pass; mutants open | `make signoff-top` | open in `signoff/pending` |
| Insertion delay, block port to any sink | 5.1 ns | 3.775 ns (`clk_core`), 3.765 ns (`clk_half`), 3.795 ns (`clk_smp`), 2.147 ns (`clk_fab`) at slow | `scripts/timing_checks.py` in `make signoff` | met |
| Skew within a domain | 0.7 ns | `clk_core` 0.621 ns, `clk_half` 0.644 ns, `clk_smp` 0.645 ns, `clk_fab` 0.178 ns at slow | same | met |
| Divided clocks against `clk_core` at crossing registers | 0.7 ns, both corners | `clk_half` +0.209 ns (slow) and -0.128 ns (fast), `clk_smp` -0.264 and -0.311 ns, 22 items pass | `scripts/alignment_report.py` in `make signoff` | met |
| Crossings among `clk_core`, `clk_half` and `clk_smp` | timed as synchronous, no false path, no slack below 0 | every group timed, no multicycle, nothing cut or untimed; `clk_smp` to `clk_core` setup -0.938 ns at slow (the path of the top's `slack` item), 41 of 43 items pass | `scripts/crossing_report.py` in `make signoff` | open in `signoff/pending` |
| Flat timing across the levels | no negative slack | 30 passed, 2 failed: functional setup at slow at 34 endpoints inside `u_channel3`, all from the same port register (worst -0.938 ns); shift hold +0.024 ns (fast) and +0.037 ns (slow) | `scripts/timing_checks.py` in `make signoff` | open in `signoff/pending` |
| Four-state reset check | no control output unknown | 22 passed, 0 failed | `scripts/reset_check.py` in `make signoff` | met |
| Scan shift, channel | every chain shifts | 2 chains of 3,310 flops, 4 passed | `scripts/scan_shift.py --level corr_channel` in `make signoff` | met |
| Scan shift, top | every chain shifts | 10 chains through 32,143 flops (chains 8 and 9 of 2,831 and 2,832 through the lockup latches), 13 passed | `scripts/scan_shift.py --level corr_top` in `make signoff` | met |
| Hand-off views | load as integration reads them | channel 35 of 35 checks, top 43 of 43: LEF and Liberty read beside the kit without a warning, arcs unchanged by the rewrite, standalone constraints within 0.1 ps of the project's on every port, `adc_clk` through the view within 0.035 ns of the database | `make handoff` on the databases of clean_02 | met, on a top that is not signed off |

What was not run: the fixes for the top's two sign-off failures in a full
pass (each was tried on the run's databases, `runs/clean_02.rst`), the
top's `--release`, and a release. The channel's `--release` ran on the
same build and failed on its control mutants alone. The stages' targets
depend on the databases before them, not on the scripts, so the shift pass
runs again with the fixes once `eco/5_route_shift.odb` is deleted from the
top's results.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's self-tests, the four-state reset check, the
testbench with coverage and mutants of both levels through `signoff`, the
channel's flow through placement with its floorplan and scan checks, and the
early sign-off of both levels. It takes about 35 minutes at 4 jobs on the
build machine.

Every stage of the flow and of sign-off runs at 10 threads (`NUM_CORES` in
the Makefile), since placement and routing results depend on the count, and
the figures above come from that count unless their run says otherwise. The
stages resume from each stage's saved database, so a build longer than one
session can go on with `make signoff` in the same folder. Stages outside the
flow's own log their end, thread count and commit in
`build/flow/stages.log`.

| Command | What it does |
|---|---|
| `make channel-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make channel-gds` | the channel to a routed, filled GDS |
| `make channel-eco` | the closing ECO on the routed channel, then its GDS (flow variant `eco`) |
| `make channel-views` | the channel's LEF and Liberty views, one corner a session |
| `make top-gds` | the top to GDS on the channel's views |
| `make top-eco` | the top's closing ECO (functional pass, kept as `5_route_func.odb`, then shift pass), then its GDS |
| `make signoff-channel`, `make signoff-top` | `signoff run` of one level on its final layout, with `--record`; the verdict and log stay in `build/signoff/` |
| `make signoff` | every level from a clean checkout to GDS, both levels' sign-off, then the own checks and both reports |
| `make reports` | the crossing and divider-alignment reports of both final layouts |
| `make test-reports` | both reports and the hand-off check on their failing cases |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, standalone SDC and pin order of both levels in `build/handoff/`, checked as integration reads them |
| `make images` | the layout pictures in `doc/images/` |
| `python3 tests/test_model.py` | the reference model's self-tests |
| `python3 -m model` | the reference model on a test case |

The tools are those installed on the build machine: the `signoff` command
(the project's sign-off, and the only judge of "signed off"), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang`), Verilator, Icarus Verilog, KLayout, ImageMagick (for
`make images` only) and Python 3 with NumPy. The IHP SG13G2 PDK is read from
`$PDK_ROOT`. `build/` holds every generated file and starts empty.

## Hand-off views

`make handoff` writes these for L = `corr_channel` and `corr_top` under
`build/handoff/L/`. They are not committed. `make handoff` built every
file listed from the final databases of run clean_02 and checked them as
integration reads them (35 of 35 checks for the channel, 43 of 43 for the
top). The top's views are those of a layout that fails sign-off.

| File | Contents | Written by |
|---|---|---|
| `L.gds` | layout | `make channel-eco`, `make top-eco` |
| `L.lef` | abstract, with each pin's antenna gate and diffusion area | `flow/scripts/write_views.tcl`, slow session |
| `L_slow.lib`, `L_typ.lib`, `L_fast.lib` | timing views with supply pins | `write_views.tcl`, one corner a session, then `scripts/handoff_views.py` |
| `L.v`, `L_pg.v` | final netlist without and with `VDD` and `VSS` | `scripts/handoff_views.py` |
| `L_slow.spef`, `L_typ.spef`, `L_fast.spef` | parasitics at each sign-off corner | `scripts/handoff_views.py` |
| `L.func.sdc`, `L.shift.sdc` | standalone constraints, the reference arrivals written as numbers | `scripts/handoff_views.py` |
| `L_pins.csv` | pin order and positions | `scripts/handoff_views.py` |
| `build/reports/crossing_report.txt`, `alignment_report.txt` | the two reports; those of run clean_02 are committed in `doc/reports/` | `make reports` |

## Release

No release has been made. Release 1.0 needs SIGNOFF PASS at both levels
from one `make signoff` and both levels passing `signoff run --release` on
that build. In run clean_02 the top fails sign-off (above), and the
channel's `--release` fails on one bar: at a release only a design's own
bench counts, and the channel's own bench is the top's testbench around
`u_channel0`, which catches 12 of the 20 control mutants against 14. The
eight survivors change what a partition does between two `clk_half` edges
or behind a queued request, which the top never produces (Interface,
"Conditions that the top never produces"). The partition testbench alone
catches 14 of 20 in a trial run, but it is not made the channel's own
bench, because the specification has the top's testbench give the activity
for power. This stays a listed miss of the channel's release.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification with its clocking, floorplan, derived sizes and the RTL freeze |
| `doc/interface.rst` | ports, registers, packets and the outcome of every conflict |
| `doc/integration.rst` | what the block expects of the chip around it |
| `doc/constraints.rst` | clocks, modes, port budgets and every timing exception |
| `doc/design_review.rst` | the review table and the test that covers each row |
| `doc/model.rst` | the bit-exact reference model |
| `doc/checks.rst` | the project's own check scripts and their results |
| `flow/README.rst` | the physical flow, stage by stage |
| `runs/README.rst` | the table of flow runs and the record of each deciding run |

![corr_channel routed](doc/images/corr_channel_route.png)
