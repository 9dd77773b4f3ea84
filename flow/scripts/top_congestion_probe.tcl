# Top congestion probe

source [file dirname [info script]]/flow_vars.tcl
read_db $::env(PROBE_DB)

# Set the global route's layers and reserve, or the reserve given
source $::env(FLOW_SCRIPTS)/route_layers.tcl
set adjustments [expr {[info exists ::env(PROBE_ADJUSTMENTS)] ? $::env(PROBE_ADJUSTMENTS) : $::env(GLOBAL_ROUTE_ADJUSTMENTS)}]
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Route once without rip-up rounds, past any overflow
# The flow's rounds take about a minute each at this size, while this shows
# the overflow and its gcells in about a minute in all.
puts "Congestion probe of $::env(PROBE_DB) with reserve $adjustments"
global_route -allow_congestion -congestion_iterations 0 -verbose \
  -congestion_report_file $::env(PROBE_REPORT)
