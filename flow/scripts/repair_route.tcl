# Timing repair on the routed layout

source $::env(FLOW_SCRIPTS)/route_repair.tcl

# Extract the routed wires and repair against them, because the estimate at
# global route can miss the slow corner by a few hundred ps on long fanout
# nets and on the nets that antenna diodes load
set ::env(ECO_WORK_DIR) $::env(RESULTS_DIR)
read_routed_parasitics 5_2_route_unrepaired
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

set before [net_signatures]
global_route -start_incremental

# Upsize the drivers on failing setup paths and on slew and capacitance
# violations, a step up at a time
for {set pass 1} {$pass <= 8} {incr pass} {
  set count [repair_electrical $::env(ROUTE_SETUP_MARGIN) 0]
  utl::info FLW 962 "Pass $pass changed $count cells, worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
  if { $count == 0 } {
    break
  }
}

# Repair hold with a margin for the sign-off corners' wider spread of RC
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

reroute_changed $before
