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
repair_and_legalize 0 8
reroute_changed $before
