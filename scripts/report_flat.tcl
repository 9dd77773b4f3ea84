# Flat design of both levels for the crossing and alignment reports

package require json::write
json::write indented false
fconfigure stdout -buffering line

set family {clk_core clk_half clk_smp}
set path_limit 100000
set start_limit $::env(REPORT_START_LIMIT)

# Read the cells, both netlists and the parasitics of one corner
foreach path $::env(REPORT_LIBERTY) {
  read_liberty $path
}
foreach path $::env(REPORT_NETLISTS) {
  read_verilog $path
}
link_design $::env(REPORT_TOP)
read_spef $::env(REPORT_SPEF)
foreach {instance spef} $::env(REPORT_PARTITION_SPEF) {
  read_spef -path $instance $spef
}
set count [llength [get_cells -hierarchical *]]
puts "PROGRESS linked $::env(REPORT_TOP) with $count instances, $::env(REPORT_CORNER) parasitics"

# Record every exception as it is read, and hold back false paths and clock
# groups. A path that they cut leaves no trace in the timer, so the paths are
# listed once before and once after they are applied. The wrappers pass their
# arguments on without {*}, because the timer reads each caller's command as
# a list to find the SDC line.
set exceptions {}
set held {}
foreach command {set_false_path set_clock_groups set_multicycle_path set_max_delay set_min_delay} {
  rename $command timer_$command
  if { $command in {set_false_path set_clock_groups} } {
    proc $command {args} "lappend ::exceptions $command \$args; lappend ::held $command \$args"
  } else {
    proc $command {args} "lappend ::exceptions $command \$args; uplevel 1 \[linsert \$args 0 timer_$command\]"
  }
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
foreach path $::env(REPORT_SDC) {
  read_sdc $path
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
puts "PROGRESS read $::env(REPORT_SDC)"

proc apply_held {} {
  foreach {command arguments} $::held {
    uplevel #0 [linsert $arguments 0 timer_$command]
  }
  puts "PROGRESS applied [expr {[llength $::held] / 2}] false paths and clock groups"
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc text {value} {
  return [json::write string $value]
}

# Name an object that the constraints passed, or keep a word as it is
proc object_name {word} {
  if { ![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind] } {
    return $word
  }
  if { $kind eq "Clock" } {
    return "clock [get_name $word]"
  }
  return "[string tolower $kind] [get_full_name $word]"
}

# An exception's arguments with every object named, ten names at most per list
proc describe {arguments} {
  set words {}
  foreach argument $arguments {
    if { [llength $argument] > 1 || [regexp {^_[0-9a-f]+_p_} $argument] } {
      set names [lmap word $argument { object_name $word }]
      if { [llength $names] > 10 } {
        set names [concat [lrange $names 0 9] "and [expr {[llength $names] - 10}] more"]
      }
      lappend words "{[join $names {, }]}"
    } else {
      lappend words $argument
    }
  }
  return [join $words " "]
}

# The level that holds a pin: a partition instance or the top
proc level_of {name} {
  if { [regexp {^(u_channel\d+)/} $name -> instance] } {
    return $instance
  }
  return top
}

# Latency of a clock's rising edge at a register clock pin, midway between
# the earliest and the latest arrival
proc edge_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {\m(\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name] && $name eq $clock } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { ![llength $times] } {
    return ""
  }
  set edge [[sta::find_clock $clock] time rise]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 - $edge}]
}

# Register pairs from one clock to another, with the worst slack of each
# pair. Each endpoint lists at most start_limit start points, and the number
# of endpoints that reached the limit is returned too.
proc register_pairs {launch capture side} {
  set found [dict create]
  set per_end [dict create]
  set capped 0
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
      -group_path_count $::path_limit -endpoint_path_count $::start_limit -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [$path_end slack]
    if { [dict incr per_end $end] == $::start_limit } {
      incr capped
    }
    set key [list $start $end]
    if { ![dict exists $found $key] || $slack < [dict get $found $key] } {
      dict set found $key $slack
    }
  }
  return [list $found $capped]
}
