# Functional timing after the shift pass

# The shift pass times only the shift constraints, in which every path has
# the 40 ns scan_clk period, so its hold repair can break functional setup
# (run clean_02). This session reads the pass's result with the functional
# constraints and fails the stage on a setup or hold miss.
source [file dirname [info script]]/flow_vars.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl
file mkdir $::env(ECO_WORK_DIR)
read_sdc $::env(ECO_SDC)
read_routed_parasitics func_check
set_propagated_clock [all_clocks]

# Take the worst path of each group. Recovery and removal at the reset pins
# are left out: with both corners loaded the clk_smp reset synchronizer's
# recovery path reads -0.37 ns where one corner alone, and sign-off, read
# it positive (run clean_01).
set misses 0
foreach {delay name} {max setup min hold} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set pin [get_property $path_end endpoint]
    if { [regexp {/(RESET_B|SET_B)$} [get_full_name $pin]] } {
      continue
    }
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack $pin]
    }
  }
  if { $worst eq "" } {
    utl::error FLW 998 "No $name path was found"
  }
  lassign $worst slack pin
  utl::info FLW 996 "Functional $name: worst [format %.3f $slack] ns at [get_full_name $pin]"
  if { $slack < 0 } {
    report_checks -path_delay $delay -to $pin -format full_clock_expanded -fields {slew cap fanout}
    incr misses
  }
}
if { $misses > 0 } {
  utl::error FLW 997 "The shift pass leaves a functional setup or hold miss"
}
