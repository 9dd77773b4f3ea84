# Worst functional setup and hold of one corner, in a session with that
# corner alone, for the ECO's stage checks (corner_worst in route_repair.tcl)
source [file dirname [info script]]/flow_vars.tcl
set ::env(CORNERS) $::env(CORNER_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORNER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CORNER_SDC)
read_spef $::env(CORNER_SPEF)
set_propagated_clock [all_clocks]

# The worst path of each group, leaving out recovery and removal at the
# reset pins as the functional check does
foreach {delay name} {max setup min hold} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    if { [regexp {/(RESET_B|SET_B)$} $pin] } {
      continue
    }
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack $pin]
    }
  }
  if { $worst eq "" } {
    utl::error FLW 1016 "No $name path was found at the $::env(CORNER_NAME) corner"
  }
  puts "CORNER_WORST $name [lindex $worst 0] [lindex $worst 1]"
  if { [lindex $worst 0] < 0 } {
    report_checks -path_delay $delay -to [get_pins [lindex $worst 1]] -format full_clock_expanded
  }
}
