# Bad input for the alignment report, read after the func constraints

# Give the clk_half root mux 1.2 ns from its divider input, which delays every
# clk_half edge past the limit at both corners
set_assigned_delay -cell -from [get_pins u_clock_generator.u_half_mux.u_cell/A0] \
  -to [get_pins u_clock_generator.u_half_mux.u_cell/X] 1.2
