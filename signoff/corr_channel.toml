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

# The partition testbench is the channel's own bench (designs/corr_channel.json).
# The top's testbench cannot stand here as an extra bench: [[extra_bench]] takes
# a bench of corr_channel itself and has no key that names an instance inside
# corr_top ("unknown setting extra_bench[].instance"), so it runs only in the
# top's sign-off, where every copy of the channel is tested where it stands.

# With a bench of its own, the channel's power comes from that bench's
# sustained workload, which loads the ports as the top's workload does
[power]
workload = "test=workload,seed=1"
