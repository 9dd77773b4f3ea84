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

The routed top of run release_12 after its closing ECO, the partition
antenna stage and the partition hold stage, as sign-off judged it.

## Status

The RTL is frozen at commit 17afe17 (see the specification's section "RTL
freeze"). Both levels' final databases are those of run release_12
(`runs/release_12.rst`): one `make release` from an empty folder with an
antenna diode or the input's own tie cell beside every memory input
(`flow/scripts/memory_diodes.tcl`). The chain was started again in the
same folder at each flow commit from eba0ef5 to 545abe9, and every stage
that a commit changed ran again; the record says which stage ran at
which commit.

* `corr_channel` is signed off: SIGNOFF PASS, and SIGNOFF PASS at the
  release bars.
* `corr_top` is **not signed off**: its sign-off says SIGNOFF OPEN on its
  mutants alone, under the `tool:` row of `signoff/pending`, and its
  release run fails on the mutants alone.
* The project's own checks pass on both levels' final databases, the
  strict antenna check included: no gate of the channel over any antenna
  rule, and one gate of the top's own at 202.3, within the tolerance.

The table below gives each target's figure and state, and
`signoff/pending` lists every open item with its figure and cause.

Release 1.0 (commit e86aaab, run release_10, `runs/release_10.rst`) is the
last release. It holds the four RTL faults that commits 7c91dd0 and
17afe17 mend, and no release is cut after it, since the top is not
signed off.

The mutant check reads 25 or 26 of 30 on the unchanged RTL, bench and draw
from run to run: the analysis that sets mutant 29 aside
(`u_adc_capture.sample_q` never reset) ends just inside or just outside a
fixed CPU limit that no setting moves, `patience` included
(`runs/top_mutants_01.rst`). Each survivor (2, 11, 18, 29, 32) has been
argued unreachable from the block ports after three recorded attempts
(the specification, Interface, "Conditions that the top never produces").
No own check stands in for the set-aside analysis: it is a proof over
every input sequence, so an own check that decides it would be a second
proof of the same property on the same RTL, which repeats the command's
own analysis, and a simulation cannot decide it.

## Targets and results

Each figure is that of run release_12 (`runs/release_12.rst`) on the
RTL of 17afe17, where a row names no other run.

| Target | Limit | Measured | Check | State |
|---|---|---|---|---|
| Throughput | 4.0 `clk_core` cycles per sample | 4.000 at the top and at the channel | testbench `test=workload` of each level | met |
| Loop latency, four intervals ending together, peaks at the last lag | 3,000 `clk_core` cycles | 1,976 | the top's testbench | met |
| Testbench runs | all pass | top 17 of 17 items of the bench check, channel 13 of 13 | both sign-off runs | met |
| Coverage | 90% of lines and branches | channel 100% of lines and branches with its own bench, top 98.9% of lines and 98.3% of branches | both sign-off runs | met |
| Mutants, channel | 26 of 30 over all modules, 14 of 20 in control | 28 of 30 and 14 of 20 with its own bench alone, at the release bars | the channel's sign-off and release runs | met, control at the bar |
| Mutants, top | the same | 25 of 30 in the sign-off and in the release run, 16 of 20 in control; survivors 2, 11, 18, 29, 32 | the top's sign-off and release runs | open (`tool:` row) |
| Lags per channel | 64 to 128, nearest 16,000 cells | 96 (11,747 cells at 64, 15,892 at 96, 20,342 at 128) | first Yosys count of `corr_channel`, 168e8f7 | met |
| Partition outline | 1,657,200 um2 at most | 1,657,188 um2 (1,026.72 x 1,614.06 um, 53.0% at the floorplan) | channel sign-off | met |
| Top outline | 9,113,500 um2 at most, width over height 1.98 to 2.02 | 9,113,459 um2 (4,267.20 x 2,135.70 um, 1.998), hub 476.3 um | top sign-off | met |
| Channels between partitions | 40 um at most | 39.84 um | `scripts/check_floorplan.py` | met |
| Setup, both modes, slow corner with 5% OCV | no negative slack | channel +0.192 ns, top +0.316 ns, flat +0.192 ns (`u_channel0/g_correlator[4].u_correlator.sum_i[49]`) | both sign-off runs, `scripts/timing_checks.py` | met |
| Hold, slow and fast corners | no negative slack | channel +0.031 ns, top +0.053 ns, flat +0.031 ns (both modes, fast, `A_DIN[7]` of an in-phase coherent memory) | the same | met |
| Top global and detailed route | no overflow, no violations | 0 overflow, 0 violations (48 min of detailed routing) | `make top-gds` | met |
| Top closing ECO | stage checks clean | every stage's checks clean, 0 memory inputs without a diode; `clk_smp` port registers 0.258 ns after the partitions' (0.3 ns window); functional check after the last stage setup +0.668 ns, hold +0.071 ns, each corner timed alone | `make top-eco` | met |
| Channel sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 30 checks | `signoff run signoff/corr_channel.toml` | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, mutants open; release run SIGNOFF FAIL, 30 passed, failed on mutants alone | `signoff run signoff/corr_top.toml` | open |
| Clock slew | 150 ps | 110.3 ps at typical | top sign-off | met |
| Static IR drop | 2.0% in a partition, 1.0% in the top | channel 1.26 mV (0.105%), top 1.67 mV (0.139%) | both sign-off runs | met |
| Insertion delay, block port to any sink | 5.1 ns | 3.664 ns (`clk_core`), 3.761 ns (`clk_half`), 3.812 ns (`clk_smp`), 1.929 ns (`clk_fab`) at slow | `scripts/timing_checks.py` | met |
| Skew within a domain | 0.7 ns | `clk_core` 0.558 ns, `clk_half` 0.662 ns, `clk_smp` 0.457 ns, `clk_fab` 0.252 ns at slow | the same | met |
| Divided clocks against `clk_core` at crossing registers | 0.7 ns, both corners | `clk_half` +0.292 ns (slow) and -0.092 ns (fast), `clk_smp` +0.293 and -0.239 ns, 22 items pass | `scripts/alignment_report.py` | met |
| Crossings among `clk_core`, `clk_half` and `clk_smp` | timed as synchronous, no false path, no slack below 0 | every group timed, nothing cut or untimed; worst setup +0.878 ns (`clk_smp` to `clk_core`, slow), worst hold +0.350 ns (`clk_half` to `clk_core`, fast), 43 items pass | `scripts/crossing_report.py` | met |
| Flat timing across the levels | no negative slack | 32 passed, 0 failed | `scripts/timing_checks.py` | met |
| Four-state reset check | no control output unknown | 22 passed, 0 failed | `scripts/reset_check.py` | met |
| Scan shift, channel | every chain shifts | 2 chains of 3,310 flops, 4 passed | `scripts/scan_shift.py --level corr_channel` | met |
| Scan shift, top | every chain shifts | 10 chains through 32,150 flops, 13 passed | `scripts/scan_shift.py --level corr_top` | met |
| Hand-off views | load as integration reads them | channel 35 of 35 checks, top 43 of 43; `adc_clk` through the view within 0.036 ns of the database | `make handoff-files CHANNEL_RUN=release_12 TOP_RUN=release_12`, in `make release` | met, on a top that is not signed off |
| Antenna ratio of every gate, kit's deck made strict about the layer at which a diffusion joins | the kit's 200; up to 220 stands, as the sign-off command's help allows | channel: no gate over any antenna rule; top: one of its own gates at 202.3 (two fingers), none inside a partition or a memory | `scripts/antenna_check.py` | met |
| Power | reported | channel 63.96 mW (its own workload), top 288.4 mW | both sign-off runs | reported |

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's self-tests, the four-state reset check, the
testbench and coverage of both levels and the channel's mutants through
`signoff`, the channel's flow through placement with its floorplan and scan
checks, the early sign-off of both levels, the strict antenna check
on its failing and passing cases, and the memory antenna diodes on the
placed channel with their check on a bad case. The top's mutants are not in
CI: their count on the unchanged design is 26 or 25 of 30 from run to run,
so CI would pass or fail by chance; `make signoff` and `make release` run
them. CI took 9 minutes at 8 jobs on the build machine.

Every stage of the flow runs at 10 threads (`NUM_CORES`), since placement
and routing results depend on the count, and the figures above come from
that count. The stages resume from each stage's saved database, so a build
longer than one session can go on in the same folder. A stage's target
depends on the databases before it, not on the scripts, so a stage runs
again with changed scripts once its database and those after it are
deleted from `build/`. Stages outside the flow's own log their end,
thread or core count and commit in `build/flow/stages.log`.

| Command | What it does |
|---|---|
| `make channel-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make channel-gds` | the channel to a routed, filled GDS |
| `make channel-eco` | the closing ECO on the routed channel, then its GDS (flow variant `eco`) |
| `make channel-views` | the channel's LEF and Liberty views, one corner a session |
| `make top-gds` | the top to GDS on the channel's views |
| `make top-eco` | the top's closing ECO (functional pass, kept as `5_route_func.odb`, then shift pass and its electrical session), the partition antenna stage, the partition hold stage, then its GDS |
| `make signoff-channel`, `make signoff-top` | `signoff run` of one level on its final layout, with `--record`; the verdict and log stay in `build/signoff/` |
| `make signoff` | every level from a clean checkout to GDS, both levels' sign-off, then `make checks` |
| `make checks` | the project's own checks, both integration reports and the strict antenna check on the final layouts |
| `make antenna-check`, `make test-antenna-check` | the strict antenna check of both final layouts, and on its three cases |
| `make test-memory-diodes` | the memory antenna diodes on the placed channel, and their check and repair on a bad case |
| `make release` | the chain of `make signoff`, both levels' `signoff run --release`, `make checks` and the hand-off, with independent stages side by side |
| `make reports` | the crossing and divider-alignment reports of both final layouts |
| `make test-reports` | both reports and the hand-off check on their failing cases |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, standalone SDC and pin order of both levels in `build/handoff/`, checked as integration reads them |
| `make images` | the layout pictures in `doc/images/` |
| `python3 tests/test_model.py` | the reference model's self-tests |
| `python3 -m model` | the reference model on a test case |

`make release` runs these stages. Each flow stage keeps its 10 threads,
and each sign-off run and the checks beside another stage take 4 cores
(`RELEASE_JOBS`), within the machine's 15:

| Order | Stages | Wall time in release_10 |
|---|---|---|
| 1 | the channel to GDS, its ECO and views | 60 min |
| 2 | the top to GDS and through its closing ECO, beside the channel's sign-off and then its release run (16 and 16 min at 4 cores) | 3 h 57 min |
| 3 | the top's sign-off and the top's release run (its `levels` check reading the channel's release), and beside them `make checks` and then the hand-off | 30 min |

The whole chain took 5 h 26 min in release_10, against 5 h 28 min for clean_05's
`make signoff`, which ran its stages one after the other without the
release runs and the hand-off. Most of it is the top's detailed route
(1 h 18 min) and its closing ECO (2 h 24 min), whose router stood on one
worker for about 40 minutes of its shift pass.

The target fails unless all four sign-off runs say SIGNOFF PASS and the
checks and hand-off pass, though every stage runs to its end first. While
the top's mutants stay open it therefore exits non-zero, as `make signoff`
does. Its summary and stage times are in `build/signoff/release.log`.

## Scripts outside the chain

Two scripts in `flow/scripts/` belong to no target, and neither the build
nor CI runs them. `top_congestion_probe.tcl`, a global route of the placed
top without rip-up, ran by hand in runs top_place_05, top_place_06 and
top_route_02; top_place_06's record is at commit 6105c8c.
`report_clocks.tcl`, the clock arrival at a routed level's sinks by kind,
came with commit cefd953, and no run record since names it.

## Tools

The project needs the tools installed on the build machine: the `signoff`
command, which is the project's sign-off and the only judge of "signed
off"; OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`);
Verilator; Icarus Verilog; KLayout; ImageMagick (for `make images` only);
and Python 3 with NumPy. The IHP SG13G2 PDK is read from `$PDK_ROOT`.
`build/` holds every generated file and starts empty.

## Release

Release 1.0 is commit e86aaab. Run release_10 ran `make release` there from
an empty folder (`runs/release_10.rst`):

| Run | Verdict |
|---|---|
| `signoff run signoff/corr_channel.toml -j 4 --record` | SIGNOFF PASS, 29 passed |
| `signoff run signoff/corr_channel.toml --release -j 4` | SIGNOFF PASS, 30 passed |
| `signoff run signoff/corr_top.toml -j 4 --record` | SIGNOFF OPEN, 29 passed; open: mutants |
| `signoff run signoff/corr_top.toml --release -j 4 -D channel_report=build/signoff/corr_channel_release/report.json` | SIGNOFF FAIL, 30 passed; failed: mutants |
| `make checks` | all pass: floorplan 0 failures, reset 22, scan 4 and 13, flat 32, crossings 43, alignment 22 |
| `make handoff-files` | channel 35 of 35, top 43 of 43 |

The channel is released at the release bars. The top is released as a
block that is not signed off, on its mutants alone. Release 1.0's layouts,
which are without the memory diodes, still have the gates that run
antenna_01 later found over the strict antenna ratio, which sign-off and
the kit's deck pass: in the top, the gates behind partition outputs, and in
the channel, the memory clock input `A_CLK` of `u_accumulate.u_memory_q` at
225.4 (run release_10).

The hand-off manifest of that run (`build/handoff/`, sizes in bytes and the
first 16 digits of each file's SHA-256; the GDS files carry their write
date, so another build gives other digits for them):

| File | Bytes | SHA-256, first 16 digits |
|---|---|---|
| `corr_channel/corr_channel.func.sdc` | 2426 | 22270256cac6b622 |
| `corr_channel/corr_channel.gds` | 48838766 | e381afa6e50a69c4 |
| `corr_channel/corr_channel.lef` | 45064 | ce27b1a68a6e089a |
| `corr_channel/corr_channel.shift.sdc` | 2339 | c07610440c1ade3b |
| `corr_channel/corr_channel.v` | 5065725 | 003e06639431d744 |
| `corr_channel/corr_channel_fast.lib` | 172098 | 87961c4a80bff2a3 |
| `corr_channel/corr_channel_fast.spef` | 38863409 | 63035d5c460ea418 |
| `corr_channel/corr_channel_pg.v` | 6199734 | 1af08c775f8667ad |
| `corr_channel/corr_channel_pins.csv` | 9837 | 3786c6f1db6232fe |
| `corr_channel/corr_channel_slow.lib` | 172094 | 9196bd516e45e446 |
| `corr_channel/corr_channel_slow.spef` | 38863409 | 05953f1ee6b2edc9 |
| `corr_channel/corr_channel_typ.lib` | 172091 | 256fbecc7675fffc |
| `corr_channel/corr_channel_typ.spef` | 38863406 | a11fbf82b8cdf275 |
| `corr_top/corr_top.func.sdc` | 6227 | feab20da668eec97 |
| `corr_top/corr_top.gds` | 122187690 | 1f85b65e899ad1a8 |
| `corr_top/corr_top.lef` | 26739 | e31b3d0a338e56f0 |
| `corr_top/corr_top.shift.sdc` | 2969 | 1c84a7f64098aa50 |
| `corr_top/corr_top.v` | 5724811 | 3bd098f69ee834b4 |
| `corr_top/corr_top_fast.lib` | 84419 | 615c2d08d17e9f2c |
| `corr_top/corr_top_fast.spef` | 57784659 | ca3e2029e365e703 |
| `corr_top/corr_top_pg.v` | 7120601 | 5828961e600296d6 |
| `corr_top/corr_top_pins.csv` | 5232 | 4f3edc928c5db8b7 |
| `corr_top/corr_top_slow.lib` | 84422 | 65d86e8ea5a5a1d8 |
| `corr_top/corr_top_slow.spef` | 57784659 | 03568c7a5436793d |
| `corr_top/corr_top_typ.lib` | 84415 | 8ec51daa61467fbb |
| `corr_top/corr_top_typ.spef` | 57784656 | 5320afa0e46863ed |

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
