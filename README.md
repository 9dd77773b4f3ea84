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

The routed top of run clean_01 after its closing ECO, the layout of its
first sign-off run. The routed channel at the end of this page is that of
run clean_02.

**The block is not signed off.** From a clean `make` at 10 threads, the
channel partition says SIGNOFF PASS in two runs with the same figures
(clean_01 at commit 0ccd356 and clean_02 at 8e93412, `runs/clean_02.rst`).
The top of run clean_01 went through its closing ECO and a whole sign-off
run (SIGNOFF FAIL on clock slew at typical, 8 of 5,667 register clock pins,
with mutants open), and the project's flat check missed shift hold at three
partition inputs by up to 0.018 ns and the `clk_smp` spread by 0.014 ns
(`runs/clean_01.rst`). The fixes for all three are committed and have not
run: that build was lost with its machine before its second shift pass
ended. In run clean_02 the top routed clean after one guide-tile iteration
of the router that took 1 h 33 min, and its closing ECO had just started
when this landing was made. `signoff run --release` fails for the channel on
its control mutants (12 of 20 with its own bench, against 14), and was not
run for the top. The status of every target is in the table below and
every open item in `signoff/pending`. The RTL is frozen at commit 4946733
(see the specification's section "RTL freeze").

## Targets and results

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput | 4.0 `clk_core` cycles per sample | 4.000 | testbench `test=workload`, sign-off of run clean_02, 8e93412 | met |
| Loop latency, four intervals ending together, peaks at the last lag | 3,000 `clk_core` cycles | 1,976 | same run | met |
| Testbench runs | all pass | top 11 of 11, channel 10 of 10, and the partition bench from two seeds | same run; `signoff run signoff/corr_top.toml --only lock,design,bench,mutants -j 2`, 01fb80d | met |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.9% of branches (channel), 98.8% and 98.2% (top) | same runs; `signoff run signoff/corr_top.toml --only coverage`, 5155b5a | met |
| Mutants | 26 of 30 in the all-modules draw, 14 of 20 in control | channel 28 of 30 and 14 of 20 with the partition testbench, 12 of 20 in control with its own bench alone, which binds at a release; top 25 caught and 4 equivalent of 30 (bar 26), 16 of 20 in control, each survivor argued unreachable from the block ports | channel: sign-off and `--release` of run clean_02, 8e93412; top: CI's `signoff run signoff/corr_top.toml --only lock,design,bench,coverage,mutants -j 4`, 920a2e1 and fd4aadd | channel met outside a release, open at a release; top open in `signoff/pending` |
| Lags per channel | 64 to 128, nearest 16,000 cells | 96 (11,747 cells at 64, 15,892 at 96, 20,342 at 128) | first Yosys count of `corr_channel`, 168e8f7 | met |
| Partition outline | 1,657,200 um2 at most | 1,657,188 um2 (1,026.72 x 1,614.06 um, 53.0% at the floorplan) | sign-off of run clean_02, 8e93412 | met |
| Top outline | 9,113,500 um2 at most, width over height 1.98 to 2.02 | 9,113,459 um2 (4,267.20 x 2,135.70 um, 1.998), hub 476.3 um | `make top-floorplan`, c1740a6; sign-off of run clean_01, ba9441c | met |
| Channels between partitions | 40 um at most | 39.84 um | same | met |
| Channel sign-off, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +0.177 ns, hold +0.031 ns, power 63.3 mW, DRC, LVS, antenna, IR drop, gatesim, mutants; the same figures in clean_01 and clean_02 | `make signoff-channel` (`signoff run signoff/corr_channel.toml -j 10 --record`), run clean_02, 8e93412 | met |
| Top global and detailed route | no overflow, no violations | 0 overflow, 0 violations in both clean runs (41 min of detailed routing in clean_01, 2 h 47 min in clean_02 on a slower machine) | `make top-gds`, runs clean_01 (ba512d9) and clean_02 (8e93412) | met |
| Top closing ECO | stage checks clean | functional pass: 0 slew, capacitance, fanout and antenna misses, hold +0.040 ns; shift pass: stage checks clean, hold +0.021 ns, 17 register clock pins left over 0.16 ns | `make top-eco`, run clean_01, ba9441c (`runs/clean_01.rst`) | met in clean_01 |
| Top sign-off, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF FAIL: clock slew at typical 328.79 ps against 150 (8 of 5,667 register clock pins); antenna and electrical passed but failed on pending rows that still named them; mutants open; setup +0.585 ns, hold +0.021 ns, power 285.9 mW, DRC, LVS, IR drop, gatesim and levels pass | `make signoff-top`, run clean_01, ba9441c | open |
| Insertion delay, block port to any sink | 5.1 ns | 3.824 ns (`clk_core`), 3.956 ns (`clk_half`), 3.644 ns (`clk_smp`), 1.971 ns (`clk_fab`) at slow | `scripts/timing_checks.py` on the hand-built top of top_route_06 with sign-off's extraction, 08e9fb8 | met |
| Skew within a domain | 0.7 ns | `clk_smp` 0.714 ns at slow, `clk_half` 0.686 ns | `scripts/timing_checks.py` in `make signoff`, run clean_01, ba9441c | open; the shift pass now holds `clk_smp` under 0.66 ns (8e93412), not yet run |
| Divided clocks against `clk_core` at crossing registers | 0.7 ns, both corners | 22 items pass | `scripts/alignment_report.py` in `make signoff`, run clean_01, ba9441c | met in clean_01 |
| Crossings among `clk_core`, `clk_half` and `clk_smp` | timed as synchronous, no false path, no slack below 0 | 43 items pass, no multicycle, nothing untimed | `scripts/crossing_report.py` in `make signoff`, run clean_01, ba9441c | met in clean_01 |
| Flat timing across the levels | no negative slack | 30 passed, 2 failed: shift hold at the fast corner at three inputs of `u_channel0` (worst -0.018 ns, `reg_wdata[21]` to `code_data[21]`), and the `clk_smp` spread above | `scripts/timing_checks.py` in `make signoff`, run clean_01, ba9441c | open; the shift pass now repairs partition inputs against 0.12 ns (cc6f9e9), not yet run |
| Four-state reset check | no control output unknown | 22 passed, 0 failed | `python3 scripts/reset_check.py`, bbf33ad | met |
| Scan shift, channel | every chain shifts | 2 chains of 3,310 flops, 4 passed | `python3 scripts/scan_shift.py --level corr_channel`, 965b841 | met |
| Scan shift, top | every chain shifts | 10 chains through 32,143 flops (chains 8 and 9 through the lockup latches), 13 passed | `python3 scripts/scan_shift.py --level corr_top` in `make signoff`, run clean_01, ba9441c | met in clean_01 |
| Hand-off views | load as integration reads them | channel 35 of 35 checks on the clean build; top 43 of 43 on the hand-built layout | `scripts/handoff_views.py`, channel on run clean_02 (8e93412), top on top_route_06 (052d564) | met for the channel; the top's open until its clean build signs off |

What was not run: no `make signoff` has reached both levels' sign-off with
the committed scripts. Run clean_01 reached the top's sign-off and own
checks at ba9441c, and the three fixes that followed (clock slew buffers
grouped by place, hold at the partition inputs against 0.12 ns, the
`clk_smp` spread held in the shift pass) have run only in part: the slew
grouping in a scratch shift pass (no clock pin over 0.16 ns), the spread
repair on the channel's clock-tree database as a test of its tree walk and
buffering. Run clean_02 reached the top's closing ECO. The
hand-off views and the integration figures come from the hand-built
layouts of top_route_06 and channel_eco_01; `make handoff` has not been
run end to end, and no release was made.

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
and checked on the hand-built layouts (channel_eco_01 and top_route_06), and
the channel's again on run clean_02 (35 of 35 checks); the top's clean
build has not reached them.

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
