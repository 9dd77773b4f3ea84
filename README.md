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

![corr_top routed](doc/images/corr_top_route.png)

**The channel partition is signed off (SIGNOFF PASS). The top is routed to GDS and its whole sign-off run is SIGNOFF OPEN: 27 checks pass, every setup and hold item among them, and antenna (15 nets), electrical (one load 2% over) and mutants stay open.** The
status of every target is in the table below and every open item in
`signoff/pending`. The RTL is frozen at commit 4946733 (see the
specification's section "RTL freeze").

## Targets and results

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput | 4.0 `clk_core` cycles per sample | 4.000 | testbench `test=workload`, `signoff run signoff/corr_channel.toml --record`, 965b841 | met |
| Loop latency, four intervals ending together, peaks at the last lag | 3,000 `clk_core` cycles | 1,976 | same run | met |
| Testbench runs | all pass | 10 of 10, and the partition bench from two seeds | same run | met |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.9% of branches (channel), 98.8% and 98.2% (top) | same run; `signoff run signoff/corr_top.toml --only coverage`, 5155b5a | met |
| Mutants | 26 of 30 in the all-modules draw, 14 of 20 in control | channel 28 of 30 and 14 of 20; top 25 of 30 (bar 26) and 16 of 20 | same runs | channel met, top open in `signoff/pending` |
| Lags per channel | 64 to 128, nearest 16,000 cells | 96 (11,747 cells at 64, 15,892 at 96, 20,342 at 128) | first Yosys count of `corr_channel`, 168e8f7 | met |
| Partition utilization at the floorplan | 53% | 53.0% (1,026.72 x 1,614.06 um) | `make channel-floorplan`, c1740a6 | met |
| Top outline | 2:1 rectangle | 4,267.20 x 2,135.70 um, hub 476.3 um | `make top-floorplan`, c1740a6 | met |
| Channels between partitions | 40 um at most | 39.84 um | same run | met |
| Placed setup, channel, slow corner | about -0.36 ns at worst | +0.011 ns | `make channel-place`, run channel_place_05, c1740a6 | met |
| Placed setup, top, slow corner | about -0.36 ns at worst | +0.477 ns | `make top-place`, run top_place_16, `runs/top_place_06.rst`, 6105c8c | met |
| Channel sign-off, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +0.062 ns, hold +0.031 ns, DRC, LVS, antenna, IR drop, gatesim | `signoff run signoff/corr_channel.toml -j 5 --record` on the ECO variant, `runs/channel_route_02.rst`, 965b841 | met |
| Insertion delay, block port to any sink | 5.1 ns | 3.713 ns (`clk_core`), 3.835 ns (`clk_half`), 3.460 ns (`clk_smp`), 1.886 ns (`clk_fab`) at slow on the routed top | `scripts/timing_checks.py` on run top_route_06, da2f93c | met |
| Skew within a domain | 0.7 ns | at most 0.674 ns (`clk_half`, slow) | same | met |
| Divided clocks against `clk_core` at crossing registers | 0.7 ns, both corners | `clk_half` +0.310 / +0.111 ns, `clk_smp` -0.482 / -0.445 ns (slow / fast) | same | met |
| Top global route | no overflow | 0 gcells (Metal3 and Metal5 given whole) | `make top-gds`, `runs/top_route_03.rst`, 6105c8c | met |
| Top detailed route and GDS | no violations | 0 after each ECO round; DRC and LVS pass at sign-off | `make top-eco` as runs top_route_05 and 06, `runs/top_route_05.rst`, da2f93c | met |
| Top routed timing, scaled extraction | no negative slack, no slew or capacitance miss | before repair: setup -1.047 ns, hold -0.723 ns, 422 slew and capacitance misses; after the ECO, at sign-off: setup +0.181 ns, hold +0.025 ns (both modes, every corner), one load of 611.9 fF against 600 | runs top_route_06 and top_signoff_05, da2f93c | timing met, one load open |
| Top sign-off, both modes, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass (slack, DRC, LVS, gatesim, equivalence, crossings, clocks, IR drop 1.65 mV, power 285.8 mW); open: antenna (15 nets), electrical (1 load), mutants | `signoff run signoff/corr_top.toml -j 14 --record`, `runs/top_signoff_05.rst`, `signoff/pending`, da2f93c | open |
| Four-state reset check | no control output unknown | 22 passed, 0 failed | `python3 scripts/reset_check.py`, bbf33ad | met |
| Scan shift, channel | every chain shifts | 2 chains of 3,310 flops, 4 passed | `python3 scripts/scan_shift.py --level corr_channel`, 965b841 | met |
| Scan shift, top | every chain shifts | 10 chains through 32,143 flops (chains 8 and 9 of 2,831 and 2,832 through the lockup latches), 13 passed | `python3 scripts/scan_shift.py --level corr_top` on run top_route_06, da2f93c | met |
| Flat timing across the levels | no negative slack | setup met in both modes and func hold met; shift hold -0.438 ns at slow and -0.154 ns at fast at the outputs (`wav_data[18]`, `scan_out[9]`), whose flat budgets count from a mean that includes the partitions' registers | `scripts/timing_checks.py` on run top_route_06, da2f93c | open |

What was not run: `make signoff` and `make handoff` have not been run end to
end from a clean checkout. The routed top of runs top_route_05 and 06 was
built in a work folder of its own with the committed configuration and 8
threads and copied into `build/flow/corr_top`; its functional ECO pass ran
before each round routed the clock trunks anew (`ROUTE_REROUTE_NDR`), and its
shift pass ran as two sessions of one round each, so a rebuild differs from
it in detail. The channel's ECO was rerun from its routed
database at 4 threads with the ECO scripts as they stood before the antenna,
guide and trunk steps of commit 6a1f0c8 were added, and printed the same worst
slacks as the signed-off layout (+0.062 ns setup, +0.031 ns hold); that
result was not carried to GDS or signed off, and the final scripts were not
rerun on the channel.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the reference model's self-tests, the four-state reset check, the
testbench with coverage and mutants through `signoff`, the channel's flow
through placement with its floorplan and scan checks, and the early sign-off
of both levels.

| Command | What it does |
|---|---|
| `make channel-place`, `make top-place` | synthesis, floorplan and placement of a level |
| `make channel-gds` | the channel to a routed, filled GDS |
| `make channel-eco` | the closing ECO on the routed channel, then its GDS (flow variant `eco`) |
| `make channel-views` | the channel's LEF and Liberty views, one corner a session |
| `make top-gds` | the top to GDS on the channel's views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make images` | the layout pictures in `doc/images/` |
| `python3 tests/test_model.py` | the reference model's self-tests |
| `python3 -m model` | the reference model on a test case |

The tools are those installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang`), Verilator, Icarus Verilog, KLayout, ImageMagick (for
`make images` only) and Python 3 with NumPy. The IHP SG13G2 PDK is read from
`$PDK_ROOT`. `build/` holds every generated file and starts empty.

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
