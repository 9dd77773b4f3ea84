include = "signoff/corr_channel.limits.toml"
design = "designs/corr_channel.json"

[files]
synth = "build/flow/corr_channel/results/ihp-sg13g2/corr_channel/base/1_2_yosys.v"
odb = "build/flow/corr_channel/results/ihp-sg13g2/corr_channel/eco/6_final.odb"
gds = "build/flow/corr_channel/results/ihp-sg13g2/corr_channel/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_channel.shift.sdc"]

# Port budgets, derived from the top floorplan in doc/constraints.rst
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 24.0]

# Drivers and loads as at the top's ports
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Code memory
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Coherent accumulators, I and Q
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Incoherent accumulators of the top, whose RTL the partition's bench runs around it
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Structure
[[allow]]
what = "constant_output"
names = ["ch_status[4]", "ch_status[5]", "ch_status[6]", "ch_status[7]"]
reason = "bits 7 to 4 of ch_status are defined as 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared so that the partition's ports match the plan's list, and its clock gates open on scan_en, so no logic here reads it"

# Scan ports stand in the RTL with their outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops at the floorplan and stitches the chains after global placement"

# The kit's extra rules run on one core and had not finished after 1 h 50 min
# on this layout, so they are left out as at a release of over 10,000 cells
[decks]
extra_rules = false

# Partition bench for the port rules that the top's bench cannot reach:
# overruns, a dump request while a stream runs, dropped writes
[[extra_bench]]
top = "corr_channel_tb"
files = ["tests/corr_channel_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
