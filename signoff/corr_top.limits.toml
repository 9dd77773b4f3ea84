# Block top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling, twice the top's own logic as measured at the first synthesis
# (about 43,000 cells, against 15,000 first planned)
cells = 86000

[limits]
# 3% static drop shared between the levels: 1.0% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
# Longest bound on an asynchronous crossing or input
max_delay_ns = 7.0

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 14.2857
uncertainty_ns = [0.05, 0.4286]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 28.5714
uncertainty_ns = [0.05, 0.8571]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 28.5714
uncertainty_ns = [0.05, 0.8571]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# West edge: ADC samples, timed from the forwarded adc_clk pin
[[timing.port]]
name = ["adc_data"]
modes = ["func"]
input_ns = [1.5, 13.0]
against = "pin"

# North edge: fabric streams
[[timing.port]]
name = ["cfg_data", "cfg_last", "cfg_valid", "wav_ready"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["cfg_ready", "wav_data", "wav_last", "wav_valid"]
modes = ["func"]
output_ns = [0.0, 10.0]

# South edge: scan
[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Sustained workload: four clk_core cycles per sample on every channel
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

# Last sample of a coherent interval to new NCO words in effect in every partition
[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 3000

# Die outline: four partitions with channels of at most 40 um over the hub, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 9113500

# Rectangular outline twice as wide as it is tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
