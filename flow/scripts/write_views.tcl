# Abstract and timing views of a partition

source [file dirname [info script]]/flow_vars.tcl

# Load one corner only, because with both loaded the fast view gets the slow
# clock-to-output and hides hold misses at the top
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Leave the port drivers out, because the model would count the clock
# port's driver into every arc
set view_sdc $::env(OBJECTS_DIR)/view_$view_corner.sdc
set sdc_files [expr {[info exists ::env(FLOW_SDC_FILES)] ? $::env(FLOW_SDC_FILES) : $::env(SDC_FILE)}]
set output [open $view_sdc w]
foreach sdc_file $sdc_files {
  set input [open $sdc_file]
  foreach line [split [read $input] "\n"] {
    if { ![string match "set_driving_cell*" $line] } {
      puts $output $line
    }
  }
  close $input
}
close $output

# Read the extracted parasitics of a routed partition, else estimate them
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_file $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
set routed [file exists $spef_file]
if { $routed } {
  # Scale the capacitance to sign-off's extraction at the corner for the
  # hand-off views. The top's own flow reads the views at nominal, as its
  # databases were built on them.
  if { [env_var_equals VIEW_SCALE_CAP 1] && $view_corner ne "typ" } {
    set factor $::env(ROUTE_CAP_SCALE_[string toupper $view_corner])
    set scaled_spef $::env(OBJECTS_DIR)/view_$view_corner.spef
    exec python3 $::env(FLOW_SCRIPTS)/scale_spef.py $spef_file $scaled_spef $factor >@ stdout
    set spef_file $scaled_spef
  }
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# Count the port delays from the built tree, as the flow did
set ::clock_tree_built $routed
read_sdc $view_sdc
if { $routed } {
  set_propagated_clock [all_clocks]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the views
file mkdir $::env(VIEWS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS)/$::env(DESIGN_NAME)_$view_corner.lib
if { $view_corner eq "slow" } {
  set lef_file $::env(VIEWS)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  source $::env(FLOW_SCRIPTS)/antenna_views.tcl
  add_pin_antennas $lef_file
}
