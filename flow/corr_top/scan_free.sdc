# Scan enable left free in the flow

# Release scan_en, so that repair also sees the shift paths from each flop
# into the next one's scan input and mends their hold. Sign-off times each
# mode with its own constraints.
unset_case_analysis [get_ports scan_en]

# Drop setup on the scan inputs. With scan_en free, the functional clocks
# time the shift paths where a chain changes tree against the divided
# periods, and repair chased a -3.6 ns miss into the clk_smp reset
# synchronizer. Shift mode never has that path, because every flop is then
# clocked from scan_clk, and sign-off times shift with its own constraints.
# Hold on the shift paths is still repaired.
set_false_path -setup -to [get_pins -hierarchical */SCD]
