# Bad input for the hand-off constraint check, read after the standalone constraints

# Name a register that the netlist does not hold
set_false_path -hold -to [get_pins u_no_such_register/D]
