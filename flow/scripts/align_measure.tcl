# Edges of a divided clock and of the partitions' registers at the slow
# corner alone, for the ECO's alignment (clock_slew.tcl)
source [file dirname [info script]]/flow_vars.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ALIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ALIGN_SDC)
read_spef $::env(ALIGN_SPEF)
set_propagated_clock [all_clocks]
if { ![namespace exists ::clock_arrival] } {
  source /opt/signoff/sdc.tcl
}

# The partitions' own latency, midway between the shortest and the longest
# clock tree path of the slow view
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *corr_channel_slow.lib]
set handle [open $view]
set text [read $handle]
close $handle
if { ![regexp {pin\("clk_core"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> shortest]
     || ![regexp {pin\("clk_core"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> longest] } {
  utl::error FLW 956 "No clock tree latency in $view"
}
set latency [expr {($shortest + $longest) / 2}]

sta::worst_slack_cmd max
set total 0.0
set count 0
foreach pin [get_pins u_channel*/clk_core] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $times clk_core slow] } {
    utl::error FLW 947 "No slow-corner clk_core edge at [get_full_name $pin]: $times"
  }
  set total [expr {$total + [sta::time_sta_ui [dict get $times clk_core slow]] + $latency}]
  incr count
}
set latencies [::clock_arrival::latencies]
set times {}
dict for {pin corners} [dict get $latencies $::env(ALIGN_CLOCK)] {
  if { [string match $::env(ALIGN_PATTERN) [get_full_name $pin]] } {
    lappend times [expr {[lindex [dict values $corners] 0] * 1e9}]
  }
}
if { $count == 0 || [llength $times] == 0 } {
  utl::error FLW 949 "No partition clock pin or no $::env(ALIGN_CLOCK) register matching $::env(ALIGN_PATTERN)"
}
puts [format "ALIGN target %.4f registers %.4f" [expr {$total / $count}] \
  [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
