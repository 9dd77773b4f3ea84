# Channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling, twice the planned 16,000 cells of one partition
cells = 32000

[limits]
# 3% static drop shared between the levels: 2.0% inside a partition
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2143]

# Scan shift: the partition's clock port carries scan_clk
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Divided clocks, where the partition SDC declares them as virtual clocks for its port budgets
[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 14.2857
uncertainty_ns = [0.05, 0.4286]
optional = true

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 28.5714
uncertainty_ns = [0.05, 0.8571]
optional = true

# Partition outline at the specification's 53% starting utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 1657200
