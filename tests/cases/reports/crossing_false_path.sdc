# Bad input for the crossing report, read after the func constraints

# Cut the dump and register buses from clk_half into the partitions
set_false_path -from [get_clocks clk_half] -to [get_clocks clk_core]
