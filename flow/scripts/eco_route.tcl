# Closing ECO on the routed layout

source [file dirname [info script]]/flow_vars.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_SCRIPTS)/route_repair.tcl
file mkdir $::env(ECO_WORK_DIR) $::env(ECO_RESULTS_DIR)

# Rename each net that shares its name with an instance, since a netlist
# cannot declare both
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" && [llength [$net getBTerms]] == 0 } {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 973 "Renamed $renamed nets that shared an instance's name"

# Route with the flow's own settings
set ::all_args [list -output_drc $::env(ECO_WORK_DIR)/eco_drc.rpt -output_maze $::env(ECO_WORK_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend ::all_args -or_seed $::env(OR_SEED)
}

# Count the misses that sign-off would fail on
proc misses { margin } {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set electrical 0
  foreach line [split $report "\n"] {
    if { [string match "*VIOLATED*" $line] } {
      incr electrical
      puts $line
    }
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 971 "Worst setup [format %.3f $setup] ns, worst hold [format %.3f $hold] ns, $electrical slew and capacitance violations"
  return [expr {$electrical + ($setup < $margin) + ($hold < 0)}]
}

remove_fillers
set round 0
while { 1 } {
  read_routed_parasitics eco_$round
  set_propagated_clock [all_clocks]
  if { [misses 0] == 0 || $round == $::env(ECO_ROUNDS) } {
    break
  }
  incr round

  # Upsize or buffer the drivers on misses, then repair hold
  set before [net_signatures]
  global_route -start_incremental
  repair_and_legalize 1 4
  reroute_changed $before
}

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(ECO_RESULTS_DIR)/5_route.sdc
