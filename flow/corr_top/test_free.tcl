# Test nets left free for the fanout repair

# The functional constraints hold scan_en and test_mode at 0, which leaves
# scan_en's 5,600 loads and test_mode's resets and clock muxes on their
# ports, far over the slew limit. top_repair_place.tcl holds test_mode and
# the clock muxes again before the setup repair.
unset_case_analysis [get_ports {scan_en test_mode}]

# Free the clock muxes, since the repair buffers no net with a load that is
# held untouched
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_clock_generator.u_*_mux.u_cell [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
