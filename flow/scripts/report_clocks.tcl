# Clock arrival at the sinks of a routed level

source [file dirname [info script]]/flow_vars.tcl
set corner $::env(CLOCK_CORNER)
set ::env(CORNERS) $corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Group the sinks by kind, the mean of early and late arrival at each
source /opt/signoff/sdc.tcl
set groups {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set cell [get_name [[$pin instance] liberty_cell]]
    set name [get_full_name $pin]
    if { [string match RM_* $cell] } {
      set group memories
    } elseif { [string match u_snapshot.* $name] } {
      set group "snapshot bank"
    } elseif { [string match u_line.* $name] } {
      set group "replica line"
    } else {
      set group registers
    }
    dict lappend groups $group [expr {[lindex [dict values $corners] 0] * 1e9}]
  }
}

puts "Clock arrival at $corner, ns"
puts [format "%-14s %6s %7s %7s %7s" sinks count min median max]
set all {}
dict for {group times} $groups {
  set times [lsort -real $times]
  set count [llength $times]
  lappend all {*}$times
  puts [format "%-14s %6d %7.3f %7.3f %7.3f" $group $count [lindex $times 0] \
    [lindex $times [expr {$count / 2}]] [lindex $times end]]
}
set all [lsort -real $all]
puts [format "insertion %.3f ns, spread %.3f ns" [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
