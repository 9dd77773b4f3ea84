# Crossing session, one corner of the func mode

source [file join [file dirname [info script]] report_flat.tcl]

set result [dict create corner [text $::env(REPORT_CORNER)]]
set present {}
foreach name $family {
  if { [llength [get_clocks -quiet $name]] } {
    lappend present $name
  }
}
dict set result periods [json::write object {*}[concat {*}[lmap name $present {
  list $name [format %.4f [get_property [get_clocks $name] period]]
}]]]

# Clock pairs that a held exception covers, from the paths it names
set judged {}
foreach {command arguments} $held {
  set pairs [dict create]
  if { $command eq "set_clock_groups" } {
    set groups {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      if { [lindex $arguments $index] eq "-group" } {
        incr index
        lappend groups [lmap clock [lindex $arguments $index] { get_name $clock }]
      }
    }
    foreach first $groups {
      foreach second $groups {
        if { $first eq $second } {
          continue
        }
        foreach launch $first {
          foreach capture $second {
            dict set pairs $launch,$capture 1
          }
        }
      }
    }
  } else {
    set query {}
    set sides {max min}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -regexp -- $word {
        {^-(rise_|fall_)?(from|to|through)$} {
          incr index
          lappend query $word [lindex $arguments $index]
        }
        {^-setup$} { set sides {max} }
        {^-hold$} { set sides {min} }
      }
    }
    foreach side $sides {
      foreach path_end [find_timing_paths {*}$query -path_delay $side -group_path_count $path_limit \
          -endpoint_path_count 64 -unique_paths_to_endpoint] {
        set launch [get_property $path_end startpoint_clock]
        set capture [$path_end target_clk]
        set launch_name [expr {$launch eq "NULL" || $launch eq "" ? "none" : [get_name $launch]}]
        set capture_name [expr {$capture eq "NULL" || $capture eq "" ? "none" : [get_name $capture]}]
        dict incr pairs $launch_name,$capture_name
      }
    }
  }
  lappend judged [json::write object command [text $command] text [text [describe $arguments]] \
    pairs [json::write array {*}[lmap key [dict keys $pairs] { text $key }]]]
}
dict set result held [json::write array {*}$judged]
dict set result exceptions [json::write array {*}[lmap {command arguments} $exceptions {
  json::write object command [text $command] text [text [describe $arguments]]
}]]

# Crossing paths before the cuts
proc pair_records {found} {
  set records {}
  dict for {key slack} $found {
    lassign $key start end
    lappend records [json::write array [text $start] [text $end] [ns $slack]]
  }
  return [json::write array {*}$records]
}

set before {}
foreach launch $present {
  foreach capture $present {
    if { $launch eq $capture } {
      continue
    }
    foreach side {max min} {
      lassign [register_pairs $launch $capture $side] found capped
      lappend before [json::write object launch [text $launch] capture [text $capture] side [text $side] \
        capped $capped pairs [pair_records $found]]
    }
  }
}
dict set result before [json::write array {*}$before]
puts "PROGRESS listed the crossing paths before the cuts"

# Crossing paths with every exception applied, and the edge pair of each
# clock pair from its worst path
apply_held
set after {}
foreach launch $present {
  foreach capture $present {
    if { $launch eq $capture } {
      continue
    }
    foreach side {max min} {
      lassign [register_pairs $launch $capture $side] found capped
      with_output_to_variable report [list report_checks -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $side -format full -digits 4]
      set edges [regexp -all -inline -line {^[ \t]*\S+[ \t]+(-?[0-9.]+)[ \t]+clock (\S+) \((rise|fall) edge\)} $report]
      set edge_times [lmap {all time clock edge} $edges { set time }]
      lappend after [json::write object launch [text $launch] capture [text $capture] side [text $side] \
        capped $capped pairs [pair_records $found] \
        edges [json::write array {*}[lmap time [lrange $edge_times 0 1] { text $time }]]]
    }
  }
}
dict set result after [json::write array {*}$after]
puts "PROGRESS listed the crossing paths after the cuts"

# Endpoints left untimed, and those of them that a family register feeds
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
set untimed {}
foreach line [split $unconstrained "\n"] {
  set name [string trim $line]
  if { $name eq "" || [llength $name] != 1 } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    continue
  }
  set clocks {}
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    foreach clock [get_property $start clocks] {
      if { [get_name $clock] in $family } {
        lappend clocks [get_name $clock]
      }
    }
  }
  set names [lmap clock [lsort -unique $clocks] { text $clock }]
  lappend untimed [json::write object pin [text $name] clocks [json::write array {*}$names]]
}
dict set result check_setup [text $unconstrained]
dict set result untimed [json::write array {*}$untimed]

set handle [open $::env(REPORT_OUTPUT) w]
puts $handle [json::write object {*}$result]
close $handle
puts "PROGRESS wrote $::env(REPORT_OUTPUT)"
