# corr_top functional mode

# Master clock
create_clock -name clk_core -period 7.1428 [get_ports clk_core]
set_clock_uncertainty -setup 0.2143 [get_clocks clk_core]

# Create the divided clocks on the clock muxes that follow the divider
# registers. A generated clock on a divider's own output stops the tree
# builder, and the mux outputs are where the divided trees start.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clock_generator.u_half_mux.u_cell/X]
create_generated_clock -name clk_smp -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_clock_generator.u_smp_mux.u_cell/X]
set_clock_uncertainty -setup 0.4286 [get_clocks clk_half]
set_clock_uncertainty -setup 0.8571 [get_clocks clk_smp]

# Forwarded sample clock
create_generated_clock -name adc_clk -source [get_pins u_clock_generator.u_smp_mux.u_cell/X] \
    -master_clock clk_smp -divide_by 1 [get_ports adc_clk]
set_clock_uncertainty -setup 0.8571 [get_clocks adc_clk]

# Fabric clock
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]

# Hold uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Select the functional clock at every root mux, each flop's functional input
# and each clock gate's enable
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

# Forwarded clock pin, against its own source with no margin. This only makes
# it a timed output. Its phase to the samples is set by the adc_data delays,
# which count from this pin.
set_output_delay -clock clk_smp -max 0.0 [get_ports adc_clk]
set_output_delay -clock clk_smp -min 0.0 [get_ports adc_clk]

# ADC samples, from the adc_clk pin edge
set samples [get_ports adc_data*]
set_input_delay -clock adc_clk -max 13.0 $samples
set_input_delay -clock adc_clk -min 1.5 $samples

# Fabric streams
set fabric [at_mean_arrival clk_fab]
set fabric_inputs [get_ports {cfg_data* cfg_last cfg_valid wav_ready}]
set_input_delay {*}$fabric -max 9.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs

set fabric_outputs [get_ports {cfg_ready wav_data* wav_last wav_valid}]
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Bound both reset pins up to their synchronizers' first stages and drop the
# removal checks. Each reset asserts asynchronously and is released through a
# two-stage synchronizer in each domain that it reaches.
set resets [get_ports {rst_n fab_rst_n}]
set_max_delay 7.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Give the reset pins an input delay with no clock, so that every input has
# one. It launches nothing of its own, and the bound above times the pins.
set_input_delay 0.0 $resets

# Bound the paths between clk_fab and clk_half, which meet only in the two
# FIFOs and their running flags, all behind two-stage synchronizers. 7.0 ns
# keeps the bits of a Gray pointer well within one destination cycle.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_half]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_half] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_half]
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk_fab]

# Time each scan input against the clock of its chain's first flop, settled
# 1.0 ns after the mean clock arrival. They carry no data while scan_en is 0,
# and the shift mode times them. Chains 0 to 8 begin on clk_core and chain 9 on
# clk_half. A bound that ignores clock latency would count the mean arrival
# against chain 8's first flop at the SW corner, 4 mm from the pins.
set core_scan_inputs [get_ports [lmap index {0 1 2 3 4 5 6 7 8} {format "scan_in\[%d\]" $index}]]
set_input_delay {*}[at_mean_arrival clk_core] -max 1.0 $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk_half] -max 1.0 [get_ports {scan_in[9]}]
set_input_delay {*}[at_mean_arrival clk_half] -min 0.0 [get_ports {scan_in[9]}]

# Bound the scan outputs as static pins, since a chain may end in any domain.
# The output delay with no clock only gives every output one.
set_max_delay 7.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
set_output_delay 0.0 [get_ports scan_out*]

# Hold scan_clk low in functional mode, as the tester does. Every root mux
# selects the functional clock, so it would clock no register here anyway.
set_case_analysis 0 [get_ports scan_clk]
