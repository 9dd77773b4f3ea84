# Functional setup budget for the shift pass

# Write each endpoint whose functional setup slack is under
# ECO_BUDGET_RESERVE with that slack, so that the shift pass, which times
# only the shift constraints, can keep its hold repair inside it
source [file dirname [info script]]/flow_vars.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl
file mkdir $::env(ECO_WORK_DIR)
read_sdc $::env(ECO_SDC)
read_routed_parasitics func_budget
set_propagated_clock [all_clocks]

set handle [open $::env(ECO_BUDGET_FILE) w]
set count 0
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_BUDGET_RESERVE) \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set name [get_full_name [get_property $path_end endpoint]]
  if { [regexp {/(RESET_B|SET_B)$} $name] } {
    continue
  }
  puts $handle "$name [format %.4f [get_property $path_end slack]]"
  incr count
}
close $handle
utl::info FLW 999 "$count endpoints within $::env(ECO_BUDGET_RESERVE) ns of functional setup written to $::env(ECO_BUDGET_FILE)"
