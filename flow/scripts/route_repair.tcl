# Repair procedures for a routed database

# Extract the routed wires in a session of its own, because
# extract_parasitics rewrites the router's patches as wires that the router
# then refuses (DRT-1010). Scale the capacitance for the slow and fast
# corners, since the extraction rules are nominal only.
proc read_routed_parasitics { name } {
  set ::env(EXTRACT_DB) $::env(ECO_WORK_DIR)/$name.odb
  set ::env(EXTRACT_SPEF) $::env(ECO_WORK_DIR)/$name.spef
  write_db $::env(EXTRACT_DB)
  exec openroad -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/extract_route.tcl >@ stdout 2>@ stderr
  set factors [dict create slow $::env(ROUTE_CAP_SCALE_SLOW) fast $::env(ROUTE_CAP_SCALE_FAST)]
  foreach corner $::env(CORNERS) {
    set spef_file $::env(ECO_WORK_DIR)/${name}_$corner.spef
    exec python3 $::env(FLOW_SCRIPTS)/scale_spef.py $::env(EXTRACT_SPEF) $spef_file [dict get $factors $corner] >@ stdout
    read_spef -corner $corner $spef_file
  }
  file delete $::env(EXTRACT_DB)
}

# Note each net's pins and where they stand, to find the nets that repair touches
proc net_signatures { } {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Upsize a driver a step at a time. The resizer's own moves build trees from
# the global routes, and those kept in a routed database miss the pins that
# antenna repair added, so it stops (RSZ-0074).
proc upsize { inst resized_name } {
  upvar $resized_name resized
  set name [get_full_name $inst]
  if { [dict exists $resized $name] || ![regexp {^(sg13g2_\w+?)_(\d+)$} [get_name [$inst liberty_cell]] -> base drive] } {
    return 0
  }
  foreach bigger [list [expr {$drive * 2}] [expr {$drive * 4}]] {
    set cells [get_lib_cells -quiet */${base}_$bigger]
    if { $cells ne "" } {
      replace_cell $inst [lindex $cells 0]
      dict set resized $name ${base}_$bigger
      return 1
    }
  }
  return 0
}

# Put a strong buffer beside a driver that has no larger size, and give it
# the driver's loads
proc buffer_beside { pin resized_name } {
  upvar $resized_name resized
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set name [get_full_name $pin]
  if { $net eq "NULL" || [dict exists $resized $name] } {
    return 0
  }
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index [incr ::eco_buffer_index]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_buffer_$index -net_name eco_net_$index
  dict set resized $name sg13g2_buf_4
  return 1
}

# Move the buffer that a memory output drives next to the memory, because a
# memory output pin allows only 64 fF. With insert set, several loads get a
# buffer of their own.
proc move_load_beside { pin resized_name insert } {
  upvar $resized_name resized
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isInputSignal] } {
      lappend loads [$other getInst]
    }
  }
  set step [expr {22 * [$block getDbUnitsPerMicron]}]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set sides [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
                  [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
                  [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
                  [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
  set target [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
  if { [llength $loads] == 1 && [string match sg13g2_buf* [[[lindex $loads 0] getMaster] getName]] } {
    [lindex $loads 0] setLocation {*}$target
    return 1
  }
  if { !$insert || [dict exists $resized [get_full_name $pin]] } {
    return 0
  }
  set dbu [$block getDbUnitsPerMicron]
  set index [incr ::eco_buffer_index]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[$iterm getNet] getName]] \
    -location [list [expr {double([lindex $target 0]) / $dbu}] [expr {double([lindex $target 1]) / $dbu}]] \
    -buffer_name eco_buffer_$index -net_name eco_net_$index
  dict set resized [get_full_name $pin] sg13g2_buf_2
  return 1
}

# Mend slew and capacitance violations and the slow stages of failing setup
# paths, and return how many cells changed. With insert set, a driver that
# has no larger size gets a buffer beside it.
proc repair_electrical { margin insert } {
  set resized {}
  set changed 0
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set driver $pin
    if { [$pin is_load] } {
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    }
    if { $driver eq "" } {
      continue
    }
    set inst [$driver instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if { [$master isBlock] } {
      incr changed [move_load_beside $driver resized $insert]
    } elseif { [upsize $inst resized] } {
      incr changed
    } elseif { $insert } {
      incr changed [buffer_beside $driver resized]
    }
  }
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if { $inst eq "NULL" || [$pin is_load] || [$pin is_top_level_port] } {
        continue
      }
      if { [get_property $pin slew_max] > 0.3 && [upsize $inst resized] } {
        incr changed
      }
    }
  }
  return $changed
}

# Repair in passes until nothing changes, then repair hold with a margin for
# the sign-off corners' wider spread of RC, and legalize
proc repair_and_legalize { insert passes } {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count [repair_electrical $::env(ROUTE_SETUP_MARGIN) $insert]
    utl::info FLW 962 "Pass $pass changed $count cells, worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
    if { $count == 0 } {
      break
    }
  }
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -match_cell_footprint -verbose
  detailed_placement
  check_placement -verbose
}

# Route again every net whose pins changed since the signatures were taken,
# protect the new wires against antennas, and route any net left without wires
proc reroute_changed { before } {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name pins} [net_signatures] {
    if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 961 "Rerouting $rerouted nets after repair"
  global_route -end_incremental
  detailed_route {*}$::all_args

  set round 0
  while { [check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$::all_args
    incr round
  }

  set unrouted {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted $net
    }
  }
  if { [llength $unrouted] > 0 } {
    utl::warn FLW 963 "Routing [llength $unrouted] nets left without wires: [lmap net [lrange $unrouted 0 9] {$net getName}]"
    global_route -start_incremental
    foreach net $unrouted {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
  }
}
