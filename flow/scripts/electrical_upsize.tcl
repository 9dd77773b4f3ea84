# Slew and capacitance after the shift pass and after the partition hold stage

# A reroute can lengthen a neighbouring net past its slew or capacitance
# limit, and the shift pass's last reroute and the hold stage's have no
# repair round after them. This session times both corners with the ECO's
# capacitance margin, gives each driver over its limit the next drive
# strength, or a buffer beside it where it has none, routes the changed
# nets, and fails on any miss left.
source [file dirname [info script]]/flow_vars.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl
file mkdir $::env(ECO_WORK_DIR) $::env(ECO_RESULTS_DIR)

set ::all_args [list -output_drc $::env(ECO_WORK_DIR)/electrical_drc.rpt -output_maze $::env(ECO_WORK_DIR)/electrical_maze.log \
  -droute_end_iter 64 -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend ::all_args -or_seed $::env(OR_SEED)
}

read_sdc $::env(ECO_SDC)
read_routed_parasitics electrical_before
set_propagated_clock [all_clocks]

# New cells' names go on from the ECO passes' own
set ::eco_buffer_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^eco_\w+?_(\d+)$} [$inst getName] -> index] && $index > $::eco_buffer_index } {
    set ::eco_buffer_index $index
  }
}

# Upsize each driver over its slew or capacitance limit
set resized {}
with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
foreach line [split $report "\n"] {
  if { ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  if { [$pin is_load] } {
    set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  }
  if { $pin eq "" || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    continue
  }
  if { [upsize [$pin instance] resized] } {
    utl::info FLW 1011 "Upsized [get_full_name [$pin instance]] to [dict get $resized [get_full_name [$pin instance]]] for [get_full_name $pin]"
  } elseif { [buffer_beside $pin resized] } {
    # A driver with no larger size gets a buffer beside it for its loads
    utl::info FLW 1015 "Buffered [get_full_name $pin], which has no larger size, by [dict get $resized [get_full_name $pin]]"
  }
}

# Legalize the new sizes and route the nets that they moved
if { [dict size $resized] > 0 } {
  remove_fillers
  set before [net_signatures]
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  route_changes $before [env_var_equals ROUTE_REROUTE_NDR 1]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  read_routed_parasitics electrical_after
  set_propagated_clock [all_clocks]
}
write_db $::env(ECO_RESULTS_DIR)/5_route.odb

with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
set left [llength [regexp -all -inline {\(VIOLATED\)} $report]]
set violations [expr {[dict size $resized] > 0 ? [detailed_route_num_drvs] : 0}]
utl::info FLW 1012 "Stage checks: [dict size $resized] cells upsized or buffered, $left slew and capacitance violations, $violations routing violations"
if { $left > 0 || $violations > 0 } {
  puts $report
  utl::error FLW 1013 "Slew, capacitance or routing violations remain after upsizing"
}
