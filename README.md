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

The routed top of run top_route_06, built by hand with the committed
configuration. The routed channel at the end of this page is that of run
clean_01.

**The block is not signed off.** From a clean `make` at 10 threads (run
clean_01, `runs/clean_01.rst`), the channel partition says SIGNOFF PASS at
commit 0ccd356. The top of the same build is routed (no overflow, no
violation), but its closing ECO failed its own stage check, so it has no
sign-off from the clean build. Its last whole sign-off run, on a layout built by hand in
a work folder of its own (top_signoff_05), was SIGNOFF OPEN on antenna,
electrical and mutants. The status of every target is in the table below
and every open item in `signoff/pending`. The RTL is frozen at commit
4946733 (see the specification's section "RTL freeze").

## Targets and results

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput | 4.0 `clk_core` cycles per sample | 4.000 | testbench `test=workload`, sign-off of run clean_01, 0ccd356 | met |
| Loop latency, four intervals ending together, peaks at the last lag | 3,000 `clk_core` cycles | 1,976 | same run | met |
| Testbench runs | all pass | top 11 of 11, channel 10 of 10, and the partition bench from two seeds | same run; `signoff run signoff/corr_top.toml --only lock,design,bench,mutants -j 2`, 01fb80d | met |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.9% of branches (channel), 98.8% and 98.2% (top) | same runs; `signoff run signoff/corr_top.toml --only coverage`, 5155b5a | met |
| Mutants | 26 of 30 in the all-modules draw, 14 of 20 in control | channel 28 of 30 and 14 of 20; top 25 caught and 4 equivalent of 30 (bar 26), 16 of 20 in control, each survivor argued unreachable from the block ports; one run that set mutant 29 aside by the tool's rule and drew another caught 26 | channel: sign-off of run clean_01; top: CI's `signoff run signoff/corr_top.toml --only lock,design,bench,coverage,mutants -j 4` with `signoff` 1.6d, 920a2e1 and fd4aadd | channel met, top open in `signoff/pending` |
| Lags per channel | 64 to 128, nearest 16,000 cells | 96 (11,747 cells at 64, 15,892 at 96, 20,342 at 128) | first Yosys count of `corr_channel`, 168e8f7 | met |
| Partition outline | 1,657,200 um2 at most | 1,657,188 um2 (1,026.72 x 1,614.06 um, 53.0% at the floorplan) | sign-off of run clean_01, 0ccd356 | met |
| Top outline | 9,113,500 um2 at most, width over height 1.98 to 2.02 | 9,113,459 um2 (4,267.20 x 2,135.70 um, 1.998), hub 476.3 um | `make top-floorplan`, c1740a6; top_signoff_05 | met |
| Channels between partitions | 40 um at most | 39.84 um | same | met |
| Channel sign-off, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +0.177 ns, hold +0.031 ns, power 63.3 mW, DRC, LVS, antenna, IR drop, gatesim, mutants | `make signoff-channel` (`signoff run signoff/corr_channel.toml -j 10 --record`), run clean_01, 0ccd356 | met |
| Top global and detailed route | no overflow, no violations | 0 overflow, 0 violations after 41 min of detailed routing | `make top-gds`, run clean_01, ba512d9 | met |
| Top closing ECO | stage checks clean | functional pass failed its stage check on 3 slew misses at memory inputs (worst 0.96 ns against 0.60); 0 antenna nets after its own diodes; the shift pass did not run | run clean_01, a156fc4 (`runs/clean_01.rst`) | open |
| Top sign-off, both modes, slow, typical and fast corners | SIGNOFF PASS | not run on the clean build. Hand-built layout: SIGNOFF OPEN, 27 checks pass, setup +0.181 ns, hold +0.025 ns, power 285.8 mW, IR drop 1.65 mV; open: antenna (15 nets), electrical (1 load, 611.9 fF against 600), mutants | `signoff run signoff/corr_top.toml -j 14 --record`, run top_signoff_05, da2f93c | open |
| Insertion delay, block port to any sink | 5.1 ns | 3.824 ns (`clk_core`), 3.956 ns (`clk_half`), 3.644 ns (`clk_smp`), 1.971 ns (`clk_fab`) at slow | `scripts/timing_checks.py` on the hand-built top of top_route_06 with sign-off's extraction, 08e9fb8 | met |
| Skew within a domain | 0.7 ns | 0.699 ns (`clk_half`, slow), 1 ps of margin | same | met |
| Divided clocks against `clk_core` at crossing registers | 0.7 ns, both corners | `clk_half` +0.327 / +0.111 ns, `clk_smp` -0.430 / -0.451 ns (slow / fast), 22 items pass | `scripts/alignment_report.py` on top_route_06, ea3b2aa | met |
| Crossings among `clk_core`, `clk_half` and `clk_smp` | timed as synchronous, no false path, no slack below 0 | 43 items pass, worst setup +0.238 ns, worst hold +0.363 ns, no multicycle, nothing untimed | `scripts/crossing_report.py` on top_route_06, ea3b2aa | met |
| Flat timing across the levels | no negative slack | 32 passed: setup and hold in both modes at slow and fast, port budgets from sign-off's reference register (shift output hold +0.192 ns slow, +0.089 ns fast) | `scripts/timing_checks.py` on top_route_06, 08e9fb8 | met on the hand-built top |
| Four-state reset check | no control output unknown | 22 passed, 0 failed | `python3 scripts/reset_check.py`, bbf33ad | met |
| Scan shift, channel | every chain shifts | 2 chains of 3,310 flops, 4 passed | `python3 scripts/scan_shift.py --level corr_channel`, 965b841 | met |
| Scan shift, top | every chain shifts | 10 chains through 32,143 flops (chains 8 and 9 through the lockup latches), 13 passed | `python3 scripts/scan_shift.py --level corr_top` on top_route_06, da2f93c | met on the hand-built top |
| Hand-off views | load as integration reads them | top 43 of 43 checks, channel 35 of 35 | `scripts/handoff_views.py` on top_route_06 and channel_eco_01, 052d564 | met on the hand-built layouts |

What was not run: `make signoff` has not reached the top's sign-off from a
clean checkout. In run clean_01 the top's closing ECO stopped once in the
detailed router (a guide-tile iteration that never ended), once on short
router calls that did not converge, and then ran through its functional
pass, which its new stage check failed on three slew misses at memory
inputs (`runs/clean_01.rst`, `runs/top_route_07.rst`). The repair for those
(a buffer beside the memory pin) and hold repair in the functional pass's
extra rounds are committed and have not run. The own
checks (flat timing, crossings, alignment, scan shift, hand-off views) ran
on the hand-built layouts of top_route_06 and channel_eco_01, not on the
clean build. `make handoff` has not been run end to end, and no release was
made.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's self-tests, the four-state reset check, the
testbench with coverage and mutants of both levels through `signoff`, the
channel's flow through placement with its floorplan and scan checks, and the
early sign-off of both levels. It takes about 25 minutes at 4 jobs.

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
`build/handoff/L/`. They are not committed. The views listed were built
and checked on the hand-built layouts (channel_eco_01 and top_route_06);
the clean build has not reached them.

| File | Contents | Written by |
|---|---|---|
| `L.gds` | layout | `make channel-eco`, `make top-eco` |
| `L.lef` | abstract, with each pin's antenna gate and diffusion area | `flow/scripts/write_views.tcl`, slow session |
| `L_slow.lib`, `L_typ.lib`, `L_fast.lib` | timing views with supply pins | `write_views.tcl`, one corner a session, then `scripts/handoff_views.py` |
| `L.v`, `L_pg.v` | final netlist without and with `VDD` and `VSS` | `scripts/handoff_views.py` |
| `L_slow.spef`, `L_typ.spef`, `L_fast.spef` | parasitics at each sign-off corner | `scripts/handoff_views.py` |
| `L.func.sdc`, `L.shift.sdc` | standalone constraints, the reference arrivals written as numbers | `scripts/handoff_views.py` |
| `L_pins.csv` | pin order and positions | `scripts/handoff_views.py` |
| `build/reports/crossing_report.txt`, `alignment_report.txt` | the two reports | `make reports` |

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
