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

The routed top of run clean_04b after its closing ECO, as sign-off judged
it; run clean_05 built the same layout again. The routed channel at the
end of this page is from run clean_04, whose layout clean_05 also built
again.

**The block is not signed off.** Run clean_05 (`runs/clean_05.rst`) built
both levels with one `make signoff` at 10 threads from an empty folder, at
commit 15f2a98, in 5 h 28 min of stages, and ended on the top's verdict
alone:

* `corr_channel`: SIGNOFF PASS (setup +0.193 ns, hold +0.032 ns,
  63.3 mW).
* `corr_top`: SIGNOFF OPEN on one item, its mutants: 25 of 30 caught in
  the all-modules draw against a bar of 85% (26 of 30), under a `tool:`
  row. Every other check passed: setup +0.513 ns, hold +0.053 ns, clock
  slew 101.3 ps at typical against 150, power 286.0 mW, IR drop 1.65 mV,
  antenna, electrical, DRC, LVS, routing, gatesim, equivalence, crossings
  and levels.
* The project's own checks on the same databases all pass: floorplan
  targets, reset check (22), both scan shifts (4 and 13), flat timing 32
  of 32 (functional setup +0.193 ns at slow, hold +0.032 ns at fast; shift
  hold +0.032 ns), crossing report 43 of 43, divider alignment 22 of 22
  (`clk_smp` -0.366 ns at slow), insertion and skew.

The flow repeats itself at a fixed thread count: every figure above is
that of runs clean_04 (the channel, and the top up to its routed
database, which came out the same file) and clean_04b (the top's ECO
onward, built on clean_04's routed top after a fix to the ECO scripts),
so those two runs are now confirmed by one chain from an empty folder.
The commits after 15f2a98 change documents and add a check to the top's
clock tree stage that only reads the database (it fails the stage on a
delay cell between a clock divider and its mux); that stage, run with it,
wrote the same database file.

The mutants' row is a `tool:` row because the check's count on the
unchanged RTL, bench and draw is 26 or 25 of 30 from run to run: the
analysis that sets mutant 29 aside ends just inside or just outside a CPU
limit that no setting moves; a fifth run with sign-off 1.6d read 25
(`runs/top_mutants_01.rst`), and clean_05's sign-off read 25 again. Each survivor was argued unreachable from
the block ports after three recorded attempts, and the top cannot say
SIGNOFF PASS while the check behaves so. `make signoff` fails unless both
levels say SIGNOFF PASS, so it fails on the top's verdict: OPEN under the
row, or FAIL on the row in a run whose mutant check sets mutant 29 aside.

In clean_04 the flat timing, crossing and alignment checks had failed
(`func` setup -0.165 ns, `clk_smp` +0.734 ns against 0.7): the hold repair
for the lockup latch behind the clock dividers had put two delay cells on
the `clk_smp` divider's output, ahead of the clock mux, which delayed the
whole `clk_smp` tree by 1.24 ns at slow. The ECO now holds those nets
while it repairs hold, fails on a delay cell there, and brings the ports'
`clk_smp` registers to the partitions' registers by a delay cell at the
tree's root (c4f149f); the clock tree stage fails on such a cell too
(784255e).

The crossing and alignment reports in `doc/reports/` are clean_05's, and
`make handoff` passed on the databases of clean_04 and clean_04b (35 and
43 checks), which the integration notes quote.
`signoff run --release` fails for the channel on its control mutants
(12 of 20 with its own bench, against 14) and for the top on its mutants
and on the channel's release (section Release). No release has been made.
The status of every target is in the table below and every open item in
`signoff/pending`. The RTL is frozen at commit 4946733 (see the
specification's section "RTL freeze").

## Targets and results

Each row's figures are those of run clean_05, one `make signoff` from an
empty folder at 15f2a98, where a row names no other run; runs clean_04
and clean_04b gave the same figures, and clean_03 (`make signoff` at
8466c75 on clean_02's routed top) is named where its figures stand.

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput | 4.0 `clk_core` cycles per sample | 4.000 | testbench `test=workload` in the top's sign-off | met |
| Loop latency, four intervals ending together, peaks at the last lag | 3,000 `clk_core` cycles | 1,976 | same | met |
| Testbench runs | all pass | top 11 of 11, channel 10 of 10, and the partition bench from two seeds | both sign-off runs | met |
| Coverage | 90% of lines and branches | channel 100% of lines and branches with both benches (99.2% of lines with its own bench alone), top 98.8% of lines and 98.2% of branches | both sign-off runs | met |
| Mutants | 26 of 30 in the all-modules draw, 14 of 20 in control | channel 28 of 30 and 14 of 20 with the partition testbench, 12 of 20 in control with its own bench alone, which binds at a release; top 25 caught, 4 equivalent and 1 set aside of 30 (bar 26), each survivor argued unreachable from the block ports; five later runs of the unchanged check read 26, 26, 25, 25 and 25 of 30, as its analysis of mutant 29 ends inside or outside its CPU limit; clean_04b's and clean_05's sign-offs 25 | both sign-off runs; `--release` of both levels on the same build; the top's mutant check alone at 5892ffb, 4a3b090 and b074cd4 (`runs/top_mutants_01.rst`); clean_05 at 15f2a98: the same | channel met outside a release, open at a release; top open in `signoff/pending` (`tool:` row) |
| Lags per channel | 64 to 128, nearest 16,000 cells | 96 (11,747 cells at 64, 15,892 at 96, 20,342 at 128) | first Yosys count of `corr_channel`, 168e8f7 | met |
| Partition outline | 1,657,200 um2 at most | 1,657,188 um2 (1,026.72 x 1,614.06 um, 53.0% at the floorplan) | channel sign-off | met |
| Top outline | 9,113,500 um2 at most, width over height 1.98 to 2.02 | 9,113,459 um2 (4,267.20 x 2,135.70 um, 1.998), hub 476.3 um | top sign-off | met |
| Channels between partitions | 40 um at most | 39.84 um | `scripts/check_floorplan.py` in `make signoff` | met |
| Channel sign-off, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +0.177 ns, hold +0.031 ns, power 63.3 mW, DRC, LVS, antenna, IR drop, gatesim, mutants; the same figures in clean_01 | `make signoff-channel` (`signoff run signoff/corr_channel.toml -j 10 --record`), clean_02 at 8e93412; clean_04 at ce07662 from an empty folder: SIGNOFF PASS, setup +0.193 ns, hold +0.032 ns; clean_05 at 15f2a98: the same | met |
| Top global and detailed route | no overflow, no violations | 0 overflow, 0 violations (2 h 47 min of detailed routing) | `make top-gds`, clean_02 at 8e93412; clean_04 at ce07662: the same in 54 min on the new machine; clean_05 at 15f2a98: the same | met |
| Top closing ECO | stage checks clean | functional pass: 0 slew, capacitance, fanout and antenna misses and 0 register clock pins over the limit, setup +0.111 ns, hold +0.027 ns, one delay cell at the `clk_smp` root; shift pass: the same, hold +0.053 ns read with the partition inputs' 0.12 ns, `clk_smp` spread 0.614 ns, no delay cell between a clock divider and its mux; functional check after it: setup +0.315 ns, hold +0.027 ns | `make top-eco`, clean_04b at c4f149f (1 h 3 min and 1 h 41 min); clean_05 at 15f2a98: the same | met |
| Top sign-off, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed: setup +0.513 ns, hold +0.053 ns, clock slew 101.3 ps at typical, power 286.0 mW, IR drop 1.65 mV (0.138%), antenna, electrical, DRC, LVS, routing, gatesim, equivalence, crossings and levels; mutants open (clean_04: OPEN at +0.265 / +0.038 ns; clean_03: OPEN at +0.220 / +0.053 ns; clean_02b: OPEN at +0.223 / +0.031 ns; clean_02: SIGNOFF FAIL at setup -0.398 ns and clock slew 198.63 ps) | `make signoff-top`, clean_04b at c4f149f; clean_05 at 15f2a98: the same | open in `signoff/pending` (mutants, `tool:` row) |
| Insertion delay, block port to any sink | 5.1 ns | 3.823 ns (`clk_core`), 3.764 ns (`clk_half`), 3.747 ns (`clk_smp`), 1.890 ns (`clk_fab`) at slow | `scripts/timing_checks.py` in `make signoff`, clean_04b; clean_05 at 15f2a98: the same | met |
| Skew within a domain | 0.7 ns | `clk_core` 0.655 ns, `clk_half` 0.665 ns, `clk_smp` 0.597 ns, `clk_fab` 0.320 ns at slow | same | met |
| Divided clocks against `clk_core` at crossing registers | 0.7 ns, both corners | `clk_half` -0.198 ns (slow) and -0.187 ns (fast), `clk_smp` -0.366 and -0.234 ns, 22 items pass | `scripts/alignment_report.py` in `make signoff`, clean_04b; clean_05 at 15f2a98: the same | met (failed in clean_04 at +0.734 ns) |
| Crossings among `clk_core`, `clk_half` and `clk_smp` | timed as synchronous, no false path, no slack below 0 | every group timed, no multicycle, nothing cut or untimed; worst setup +1.036 ns (`clk_core` to `clk_half`, slow), worst hold +0.294 ns (`clk_smp` to `clk_core`, fast), 43 of 43 items pass | `scripts/crossing_report.py` in `make signoff`, clean_04b; clean_05 at 15f2a98: the same | met (failed in clean_04, 40 of 43) |
| Flat timing across the levels | no negative slack | 32 passed, 0 failed: functional setup +0.193 ns (slow) and +2.232 ns (fast), functional hold +0.032 ns (fast), shift hold +0.032 ns (fast) and +0.107 ns (slow) | `scripts/timing_checks.py` in `make signoff`, clean_04b; clean_05 at 15f2a98: the same | met (failed in clean_04 at -0.165 ns) |
| Four-state reset check | no control output unknown | 22 passed, 0 failed | `scripts/reset_check.py` in `make signoff` | met |
| Scan shift, channel | every chain shifts | 2 chains of 3,310 flops, 4 passed | `scripts/scan_shift.py --level corr_channel` in `make signoff` | met |
| Scan shift, top | every chain shifts | 10 chains through 32,143 flops (chains 8 and 9 of 2,831 and 2,832 through the lockup latches), 13 passed | `scripts/scan_shift.py --level corr_top` in `make signoff` | met |
| Hand-off views | load as integration reads them | channel 35 of 35 checks, top 43 of 43: LEF and Liberty read beside the kit without a warning, arcs unchanged by the rewrite, standalone constraints on every port, `adc_clk` through the view within 0.037 ns of the database (slow rise 3.181 to 3.546 ns after the `clk_core` edge on the database) | `make handoff CHANNEL_RUN=clean_04 TOP_RUN=clean_04b` on the databases of clean_04 and clean_04b, whose figures the integration notes quote | met, on a top that is not signed off |

What was not run: `signoff run --release` on clean_04 and clean_04b,
the same on clean_03 (started, lost with the
machine before they ended), and a release. The stages' targets
depend on the databases before them, not on the scripts, so a stage runs
again with changed scripts once its database and those after it are
deleted from `build/`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's self-tests, the four-state reset check, the
testbench and coverage of both levels and the channel's mutants through
`signoff`, the channel's flow through placement with its floorplan and scan
checks, and the early sign-off of both levels. The top's mutants are not in
CI: on the unchanged design their count is 26 or 25 of 30 from run to run
(`runs/top_mutants_01.rst`), so CI would pass or fail by chance; `make
signoff` runs them. CI takes about 25 minutes at 4 jobs on the build
machine.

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
file listed from the final databases of run clean_04b (the channel's from
run clean_04) and checked them as integration reads them (35 of 35 checks
for the channel, 43 of 43 for the top;
`make handoff CHANNEL_RUN=clean_04 TOP_RUN=clean_04b`). The top's views
are those of a layout whose sign-off is open on its mutants.

| File | Contents | Written by |
|---|---|---|
| `L.gds` | layout | `make channel-eco`, `make top-eco` |
| `L.lef` | abstract, with each pin's antenna gate and diffusion area | `flow/scripts/write_views.tcl`, slow session |
| `L_slow.lib`, `L_typ.lib`, `L_fast.lib` | timing views with supply pins | `write_views.tcl`, one corner a session, then `scripts/handoff_views.py` |
| `L.v`, `L_pg.v` | final netlist without and with `VDD` and `VSS` | `scripts/handoff_views.py` |
| `L_slow.spef`, `L_typ.spef`, `L_fast.spef` | parasitics at each sign-off corner | `scripts/handoff_views.py` |
| `L.func.sdc`, `L.shift.sdc` | standalone constraints, the reference arrivals written as numbers | `scripts/handoff_views.py` |
| `L_pins.csv` | pin order and positions | `scripts/handoff_views.py` |
| `build/reports/crossing_report.txt`, `alignment_report.txt` | the two reports; those of run clean_03 are committed in `doc/reports/` | `make reports` |

## Release

No release has been made, and release 1.0 is not made by this build.
Release 1.0 needs SIGNOFF PASS at both levels from one `make signoff` and
both levels passing `signoff run --release` on that build. On the build of
runs clean_02 and clean_02b (the release run on clean_03 did not end):

* `corr_top` says SIGNOFF OPEN on its mutants in the normal run, and
  `signoff run signoff/corr_top.toml --release -j 4` fails on the same
  mutants (25 of 30 against 26; a pending row holds nothing at a release)
  and on `levels`, which needs the channel's release to pass; its other
  28 checks pass (`runs/clean_02b.rst`).
* `corr_channel` says SIGNOFF PASS, and its `--release` fails on one bar:
  at a release only a design's own bench counts, and the channel's own
  bench is the top's testbench around `u_channel0`, which catches 12 of
  the 20 control mutants against 14. The eight survivors change what a
  partition does between two `clk_half` edges or behind a queued request,
  which the top never produces (Interface, "Conditions that the top never
  produces"). The partition testbench alone catches 14 of 20 in a trial
  run, but it is not made the channel's own bench, because the
  specification has the top's testbench give the activity for power.

Both are listed misses: the top's mutants after three recorded attempts,
now under a `tool:` row since the check's count changes from run to run
(`signoff/pending`, `runs/top_mutants_01.rst`), and the channel's control
bar at a release (`runs/clean_02.rst`, "Channel release").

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
