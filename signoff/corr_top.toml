include = "signoff/corr_top.limits.toml"
design = "designs/corr_top.json"

# The top is a 9.1 mm2 die of 45,000 cells with four partitions inside, so
# each tool gets three times its usual time
patience = 3

# The channel's views and the channel run that the levels check reads;
# -D views=FOLDER reads another set, and a release reads the channel's release
[vars]
views = "build/flow/views"
channel_report = "build/signoff/corr_channel/report.json"

[files]
synth = "build/flow/corr_top/results/ihp-sg13g2/corr_top/base/1_2_yosys.v"
odb = "build/flow/corr_top/results/ihp-sg13g2/corr_top/eco/6_final.odb"
gds = "build/flow/corr_top/results/ihp-sg13g2/corr_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_top.shift.sdc"]

# The tester drives and strobes every data pin in the scan window
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan inputs carry no data in func, where scan_en is 0, so they get a short
# budget from the mean clock arrival of their chain's first flop
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 1.0]

# The clock dividers run from the clk_core root ahead of the balanced tree,
# as the plan clocks them (design review R7), and so lie about 3 ns before
# the mean arrival of clk_core at the slow corner. Their one port path is the
# asynchronous assertion of rst_n, which the constraints bound with a maximum
# delay that ignores clock latency, so their clock arrival enters no port budget.
[[timing.offset]]
name = ["u_clock_generator.half_divider*", "u_clock_generator.smp_divider*"]
reason = "clock dividers clocked early by design (R7); their only port path is the asynchronous rst_n assertion, bounded by set_max_delay -ignore_clock_latency"

# The ADC capture registers hang on the clk_smp branch that adc_clk leaves
# from (design review R12), ahead of the tree's other registers, so that the
# samples count from the adc_clk pin. In shift, where every register hangs
# from scan_clk, they lie 1.22 ns before the mean arrival at slow, against
# 1.2 (run top_signoff_02); their port, adc_data, then has its 16 ns of the
# 40 ns scan window.
[[timing.offset]]
name = ["u_adc_capture.sample_i*", "u_adc_capture.sample_q*"]
reason = "ADC capture registers clocked from the adc_clk branch by design (R12); their samples count from the adc_clk pin"

# Incoherent accumulators
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Memories inside the channel partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Channel partition, hardened once and placed four times
[[macro]]
name = "corr_channel"
lef = "$views/corr_channel.lef"
report = "$channel_report"
gds = "build/flow/corr_channel/results/ihp-sg13g2/corr_channel/eco/6_final.gds"
lib = { slow = "$views/corr_channel_slow.lib", typical = "$views/corr_channel_typ.lib", fast = "$views/corr_channel_fast.lib" }

# Scan ports stand in the RTL, and chains 8 and 9 are tied low until the flow stitches them
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops at the floorplan and stitches the chains after global placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 with RESET_B tied high, placed by the flow's stitch where chains 8 and 9 change clock tree"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each asserts asynchronously and is released through a two-stage reset synchronizer in each domain that it reaches, rst_n in clk_fab too for the fabric side's view of the core"

[[crossing]]
scheme = "other"
from = ["rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "the tester holds both reset pins high while shifting, and test_mode holds every synchronized reset inactive"

# FIFO pointers. Synthesis merges the top bit of each Gray pointer with that of its binary count.
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_interface.u_*_fifo.write_gray", "u_fabric_interface.u_*_fifo.read_gray", "u_fabric_interface.u_*_fifo.write_pointer", "u_fabric_interface.u_*_fifo.read_pointer"]
reason = "Gray-coded pointers of both FIFOs, one bit changing per step, into two-stage synchronizers"

# Running flags
[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_interface.half_running", "u_fabric_interface.u_core_running_sync.q"]
reason = "level flags that tell each side of the FIFOs that the other has left reset, into two-stage synchronizers. Either reset clears the clk_fab side's flag as it asserts, and each side holds its FIFO pointers clear while its flag is low"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_fabric_interface.u_*_fifo.memory"]
reason = "FIFO storage, read only behind the synchronized write pointer that covers the word"

# The kit's extra rules run on one core and had not finished after 1 h 50 min
# on the smaller channel, so they are left out as at a release of over
# 10,000 cells
[decks]
extra_rules = false
