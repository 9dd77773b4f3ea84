# Flat timing session, one mode and one corner

package require json::write
json::write indented false

# Show progress as it comes, since the output is a pipe
fconfigure stdout -buffering line

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set path_limit 100000
set startpoint_limit 256

# Read the cells, the levels' netlists and their parasitics
foreach path $::env(CHECK_LIBERTY) {
  read_liberty $path
}
foreach path $::env(CHECK_NETLISTS) {
  read_verilog $path
}
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
foreach {instance spef} $::env(CHECK_PARTITION_SPEF) {
  read_spef -path $instance $spef
}
puts "PROGRESS linked $::env(CHECK_TOP) with [llength [get_cells -hierarchical *]] instances"

# Find the register that port budgets count from
# Sign-off reads each partition as a Liberty macro, so the mean arrival behind
# at_mean_arrival holds the top's own registers only. Flat, the same call also
# averages the partitions' registers, so its pin is replaced by this one: the
# top register nearest the mean of the clock's active-edge latencies at the
# top's own registers, clock gates, dividers and macros left out.
set macros $::env(CHECK_MACROS)
set references {}

proc mean_by_corner {times} {
  return [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc port_reference {clock} {
  set latencies [::clock_arrival::latencies $::macros]
  if { ![dict exists $latencies $clock] } {
    error "no register is reached by $clock, whose port budgets need a reference pin"
  }
  set own {}
  set own_times {}
  set all_times {}
  dict for {pin corners} [dict get $latencies $clock] {
    set top_level [expr {[[$pin instance] parent] eq [sta::top_instance]}]
    if { $top_level } {
      lappend own $pin
    }
    dict for {corner time} $corners {
      dict lappend all_times $corner $time
      if { $top_level } {
        dict lappend own_times $corner $time
      }
    }
  }
  if { ![llength $own] } {
    error "$clock reaches no register of the top itself"
  }
  set mean [mean_by_corner $own_times]

  # Rank by the largest distance at any corner, then by name
  set ranked {}
  foreach pin $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $rising $clock] } {
      continue
    }
    set off 0.0
    dict for {corner time} [dict get $rising $clock] {
      set off [expr {max($off, abs($time - [dict get $mean $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin [dict get $rising $clock]]
  }
  if { ![llength $ranked] } {
    error "$clock reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin arrival
  return [dict create pin $pin name $name arrival $arrival mean $mean registers [llength $own] \
    flat_mean [mean_by_corner $all_times] flat_registers [dict size [dict get $latencies $clock]]]
}

# Give a port delay the flat check's reference in place of at_mean_arrival's
proc own_reference {words} {
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    return $words
  }
  set clock_at [lsearch -exact $words -clock]
  if { $clock_at < 0 } {
    error "a port delay with a reference pin and no clock: $words"
  }
  set clock [get_name [sta::get_clock_error clock [lindex $words $clock_at+1]]]
  set given [lindex $words $at+1]
  set picks {}
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    lappend picks $::clock_arrival::chosen($key)
  }
  if { $given ni $picks } {
    return $words
  }
  set reference [port_reference $clock]
  set sdc_arrival [dict get [::clock_arrival::at_vertex [lindex [$given vertices] 0] rise 1] $clock]
  dict set ::references $clock [dict merge $reference [dict create sdc_name [get_full_name $given] \
    sdc_arrival $sdc_arrival]]
  return [lreplace $words $at+1 $at+1 [dict get $reference pin]]
}

# Read the mode's constraints, holding back false paths and clock groups
# A path that they cut leaves no trace in the timer, so the crossings are
# counted once without them and once with them.
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
set held {}
foreach command {set_false_path set_clock_groups} {
  rename $command held_$command
  proc $command {args} "lappend ::held held_$command \$args"
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} "sdc_$command {*}\[own_reference \$args\]"
}
read_sdc $::env(CHECK_SDC)
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  if { ![dict exists $references $clock] } {
    error "the port budgets of $clock kept the reference pin that at_mean_arrival gave"
  }
}
if { $::clock_tree_built } {
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
}
puts "PROGRESS read $::env(CHECK_SDC)"

# Count the crossing endpoints before any path is cut
set family {}
foreach name {clk_core clk_half clk_smp} {
  if { [llength [get_clocks -quiet $name]] } {
    lappend family $name
  }
}
proc endpoint_names {launch capture} {
  return [lmap path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count $::path_limit -endpoint_path_count 1] {get_full_name [get_property $path_end endpoint]}]
}

set uncut [dict create]
foreach launch $family {
  foreach capture $family {
    if { $launch ne $capture } {
      dict set uncut $launch,$capture [endpoint_names $launch $capture]
    }
  }
}

# Apply what was held back
foreach command {set_false_path set_clock_groups} {
  rename $command {}
  rename held_$command $command
}
foreach {command arguments} $held {
  [string range $command 5 end] {*}$arguments
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc path_record {path_end} {
  return [json::write object \
    slack [ns [$path_end slack]] \
    startpoint [json::write string [pin_name [get_property $path_end startpoint]]] \
    endpoint [json::write string [pin_name [get_property $path_end endpoint]]]]
}

# Record the worst path and every failing endpoint of one check
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count $::path_limit \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
  set misses {}
  set total 0.0
  foreach path_end $ends {
    set slack [$path_end slack]
    if { $slack < 0 } {
      lappend misses [path_record $path_end]
      set total [expr {$total + $slack}]
    }
  }
  if { [llength $ends] == 0 } {
    return [json::write object endpoints 0 failing 0 misses [json::write array]]
  }
  return [json::write object endpoints [llength $ends] failing [llength $misses] tns [ns $total] \
    worst [path_record [lindex $ends 0]] misses [json::write array {*}$misses]]
}

# Port budget references, at the session's one corner
proc corner_value {by_corner} {
  return [ns [lindex [dict values $by_corner] 0]]
}

# Latency of a clock's rising edge at a pin, midway between early and late
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] } {
        continue
      }
      if { $name eq $clock } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { ![llength $times] } {
    return ""
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [expr {($low + $high) / 2.0 - [[sta::find_clock $clock] time rise]}]
}

set result [dict create]
dict set result mode [json::write string $mode]
dict set result corner [json::write string $corner]
dict set result references [json::write array {*}[lmap {clock reference} $references {
  json::write object clock [json::write string $clock] \
    pin [json::write string [dict get $reference name]] arrival [corner_value [dict get $reference arrival]] \
    mean [corner_value [dict get $reference mean]] registers [dict get $reference registers] \
    sdc_pin [json::write string [dict get $reference sdc_name]] \
    sdc_arrival [corner_value [dict get $reference sdc_arrival]] \
    flat_mean [corner_value [dict get $reference flat_mean]] \
    flat_registers [dict get $reference flat_registers]
}]]

# Flat setup and hold
puts "PROGRESS setup and hold"
dict set result setup [worst max]
dict set result hold [worst min]

# Crossings among the clk_core family, one entry per launch and capture clock
set crossings {}
set pairs {}
foreach launch $family {
  foreach capture $family {
    if { $launch eq $capture } {
      continue
    }
    puts "PROGRESS crossing $launch to $capture"
    set from [get_clocks $launch]
    set to [get_clocks $capture]
    set setup [worst max -from $from -to $to]
    set hold [worst min -from $from -to $to]

    # List the endpoints that a false path or clock group took away
    set timed [dict create]
    foreach name [endpoint_names $launch $capture] {
      dict set timed $name 1
    }
    set cut {}
    foreach name [dict get $uncut $launch,$capture] {
      if { ![dict exists $timed $name] } {
        lappend cut [json::write string $name]
      }
    }

    # Collect the register pairs of every crossing with clk_core for the alignment report
    set capped 0
    set seen [dict create]
    set count_by_end [dict create]
    if { "clk_core" in [list $launch $capture] } {
      foreach path_end [find_timing_paths -from $from -to $to -path_delay max -group_path_count $::path_limit \
          -endpoint_path_count $::startpoint_limit -unique_paths_to_endpoint] {
        set start [pin_name [get_property $path_end startpoint]]
        set end [pin_name [get_property $path_end endpoint]]
        dict set seen [list $start $end] 1
        dict incr count_by_end $end
        if { [dict get $count_by_end $end] == $::startpoint_limit } {
          incr capped
        }
      }
    }
    lappend pairs $launch $capture [dict keys $seen]
    lappend crossings [json::write object launch [json::write string $launch] \
      capture [json::write string $capture] setup $setup hold $hold cut [llength $cut] \
      cut_endpoints [json::write array {*}$cut] capped_endpoints $capped]
  }
}
dict set result crossings [json::write array {*}$crossings]

# Clock edges at each crossing register and at its partner
# A startpoint is a register's clock pin, and an endpoint its data pin, so
# the endpoint's own clock pin is found through its instance.
proc clock_pin {name} {
  set pin [get_pins $name]
  if { [get_property $pin is_register_clock] } {
    return $pin
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if { [get_property $other is_register_clock] } {
      return $other
    }
  }
  return ""
}

set aligned {}
if { $::clock_tree_built } {
  foreach {launch capture registers} $pairs {
    foreach pair $registers {
      lassign $pair start end
      set start_pin [clock_pin $start]
      set end_pin [clock_pin $end]
      if { $start_pin eq "" || $end_pin eq "" } {
        continue
      }
      set start_time [arrival $start_pin $launch]
      set end_time [arrival $end_pin $capture]
      if { $start_time eq "" || $end_time eq "" } {
        continue
      }
      if { $launch eq "clk_core" } {
        set divided $capture
        set register $end_pin
        set partner $start_pin
        set offset [expr {$end_time - $start_time}]
      } else {
        set divided $launch
        set register $start_pin
        set partner $end_pin
        set offset [expr {$start_time - $end_time}]
      }
      lappend aligned [json::write object clock [json::write string $divided] \
        register [json::write string [pin_name $register]] partner [json::write string [pin_name $partner]] \
        offset [ns $offset]]
    }
  }
}
dict set result alignment [json::write array {*}$aligned]

# Insertion delay and spread of every clock's sinks
# Registers whose output is a clock source (the dividers) are left out of
# the spread and reported apart.
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if { [get_property $start is_register_clock] } {
        lappend sources [pin_name $start]
      }
    }
  }
}
set domains {}
if { $::clock_tree_built } {
  foreach clock [all_clocks] {
    if { [$clock is_virtual] } {
      continue
    }
    set name [get_name $clock]
    puts "PROGRESS sinks of $name"
    set sinks {}
    set apart {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set time [arrival $pin $name]
      if { $time eq "" } {
        continue
      }
      if { [pin_name $pin] in $sources } {
        lappend apart [json::write object pin [json::write string [pin_name $pin]] arrival [ns $time]]
        continue
      }
      lappend sinks [list $time [pin_name $pin]]
    }
    if { ![llength $sinks] } {
      continue
    }
    set sinks [lsort -real -index 0 $sinks]
    lassign [lindex $sinks 0] low low_pin
    lassign [lindex $sinks end] high high_pin
    lappend domains [json::write object clock [json::write string $name] sinks [llength $sinks] \
      earliest [ns $low] earliest_pin [json::write string $low_pin] \
      latest [ns $high] latest_pin [json::write string $high_pin] \
      apart [json::write array {*}$apart] \
      arrivals [json::write array {*}[lmap sink $sinks {
        json::write array [json::write string [lindex $sink 1]] [ns [lindex $sink 0]]
      }]]]
  }
}
dict set result clocks [json::write array {*}$domains]

set handle [open $::env(CHECK_OUTPUT) w]
puts $handle [json::write object {*}$result]
close $handle
puts "PROGRESS wrote $::env(CHECK_OUTPUT)"
