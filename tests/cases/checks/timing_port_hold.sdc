# Fault for the flat check's port budgets, read after the shift constraints

# Ask every output for 5 ns of hold after the mean clock arrival, which no
# output path in the block can give
set_output_delay {*}[at_mean_arrival scan_clk] -min -5.0 \
    [get_ports {scan_out* cfg_ready wav_data* wav_last wav_valid}]
