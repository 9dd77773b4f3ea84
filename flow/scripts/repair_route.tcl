# Timing repair on the routed layout

# Extract the routed wires and repair against them, because the estimate at
# global route can miss the slow corner by a few hundred ps on long fanout
# nets and on the nets that antenna diodes load
set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
write_db $::env(EXTRACT_DB)
exec openroad -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/extract_route.tcl >@ stdout 2>@ stderr

# Scale the capacitance for the slow and fast corners as sign-off does, since
# the extraction rules are nominal only
set factors [dict create slow $::env(ROUTE_CAP_SCALE_SLOW) fast $::env(ROUTE_CAP_SCALE_FAST)]
foreach corner $::env(CORNERS) {
  set spef_file $::env(RESULTS_DIR)/5_2_route_$corner.spef
  exec python3 $::env(FLOW_SCRIPTS)/scale_spef.py $::env(EXTRACT_SPEF) $spef_file [dict get $factors $corner] >@ stdout
  read_spef -corner $corner $spef_file
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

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
set before [net_signatures]

global_route -start_incremental

# Upsize the drivers on failing setup paths and on slew and capacitance
# violations, a step up at a time. The resizer's own moves build trees from
# the global routes, and those kept in a routed database miss the pins that
# antenna repair added, so it stops (RSZ-0074).
proc upsize { inst resized_name } {
  upvar $resized_name resized
  set name [get_full_name $inst]
  if { [dict exists $resized $name] || ![regexp {^(sg13g2_\w+?)_(\d+)$} [get_name [$inst liberty_cell]] -> base drive] } {
    return
  }
  foreach bigger [list [expr {$drive * 2}] [expr {$drive * 4}]] {
    set cells [get_lib_cells -quiet */${base}_$bigger]
    if { $cells ne "" } {
      replace_cell $inst [lindex $cells 0]
      dict set resized $name ${base}_$bigger
      return
    }
  }
}

# Move the buffer that a memory output drives next to the memory, because
# a memory output pin allows only 64 fF
proc move_load_beside { pin } {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isInputSignal] } {
      lappend loads [$other getInst]
    }
  }
  if { [llength $loads] != 1 || ![string match sg13g2_buf* [[[lindex $loads 0] getMaster] getName]] } {
    return 0
  }
  set step [expr {22 * [$block getDbUnitsPerMicron]}]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set sides [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
                  [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
                  [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
                  [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
  set target [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
  [lindex $loads 0] setLocation {*}$target
  return 1
}

proc repair_electrical { margin } {
  set resized {}
  set moved 0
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
    if { [[sta::sta_to_db_inst $inst] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
      incr moved [move_load_beside $driver]
    } else {
      upsize $inst resized
    }
  }
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if { $inst eq "NULL" || [$pin is_load] || [$pin is_top_level_port] } {
        continue
      }
      if { [get_property $pin slew_max] > 0.3 } {
        upsize $inst resized
      }
    }
  }
  return [expr {[dict size $resized] + $moved}]
}

for {set pass 1} {$pass <= 8} {incr pass} {
  set count [repair_electrical $::env(ROUTE_SETUP_MARGIN)]
  utl::info FLW 962 "Pass $pass changed $count cells, worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
  if { $count == 0 } {
    break
  }
}

# Repair hold with a margin for the sign-off corners' wider spread of RC
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

# Reroute every net whose pins changed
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

# Protect the rerouted nets against antennas once more, in as many rounds
# as the flow's own repair
set round 0
while { [check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$::all_args
  incr round
}

# Route any net that the rounds above left without wires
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
