# Repair procedures for a routed database

source [file join [file dirname [info script]] memory_diodes.tcl]

# Extract the routed wires in a session of its own, because
# extract_parasitics rewrites the router's patches as wires that the router
# then refuses (DRT-1010). Scale the capacitance for the slow and fast
# corners, since the extraction rules are nominal only.
proc read_routed_parasitics { name } {
  set ::env(EXTRACT_DB) $::env(ECO_WORK_DIR)/$name.odb
  set ::env(EXTRACT_SPEF) $::env(ECO_WORK_DIR)/$name.spef
  write_db $::env(EXTRACT_DB)
  exec openroad -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/extract_route.tcl >@ stdout 2>@ stderr
  # The ECO may read the slow corner with a margin on capacitance, since
  # sign-off's own extraction reads a little more (runs/clean_01.rst)
  set margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 1.0}]
  set factors [dict create slow [expr {$::env(ROUTE_CAP_SCALE_SLOW) * $margin}] fast $::env(ROUTE_CAP_SCALE_FAST)]
  foreach corner $::env(CORNERS) {
    set spef_file $::env(ECO_WORK_DIR)/${name}_$corner.spef
    exec python3 $::env(FLOW_SCRIPTS)/scale_spef.py $::env(EXTRACT_SPEF) $spef_file [dict get $factors $corner] >@ stdout
    read_spef -corner $corner $spef_file
    set ::routed_spef($corner) $spef_file
  }
  file delete $::env(EXTRACT_DB)
}

# The worst functional setup and hold over the corners, each corner timed
# in a session of its own on the parasitics last read, as sign-off times
# them. With both corners loaded a divided clock takes the fast corner's
# latency up to its mux at the slow corner too, and a check in that session
# read -0.009 ns of hold at u_hub.lag_q[21] where each corner alone read
# +0.67 ns (fast) and +1.77 ns (slow) (runs/release_11b.rst). Returns
# {setup {slack pin corner} hold {slack pin corner}}.
proc corner_worst { } {
  set ::env(CORNER_DB) $::env(ECO_WORK_DIR)/corner_worst.odb
  set ::env(CORNER_SDC) $::env(ECO_SDC)
  write_db $::env(CORNER_DB)
  set result [dict create]
  foreach corner $::env(CORNERS) {
    set ::env(CORNER_NAME) $corner
    set ::env(CORNER_SPEF) $::routed_spef($corner)
    set output [exec openroad -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/corner_worst.tcl 2>@ stderr]
    foreach name {setup hold} {
      if { ![regexp "CORNER_WORST $name (\\S+) (\\S+)" $output -> slack pin] || ![string is double -strict $slack] } {
        utl::error FLW 1017 "The $corner corner's session printed no worst $name:\n$output"
      }
      if { ![dict exists $result $name] || $slack < [lindex [dict get $result $name] 0] } {
        dict set result $name [list $slack $pin $corner]
      }
    }
    if { [regexp {VIOLATED} $output] } {
      puts $output
    }
  }
  file delete $::env(CORNER_DB)
  return $result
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

# Put a buffer beside a macro's input pin for that pin alone, past the
# macro's 20 um keep-out. At 8 um, inside it, the legalizer had to move the
# buffer, and the pin's slew grew from 0.96 to 1.47 ns (runs/clean_01.rst).
proc buffer_at_load { pin } {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set step [expr {22 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max($x, [$box xMin] - $step), [$box xMax] + $step)}]
  if { $y - [$box yMin] < [$box yMax] - $y } {
    set y [expr {[$box yMin] - $step}]
  } else {
    set y [expr {[$box yMax] + $step}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set index [incr ::eco_buffer_index]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_input_buffer_$index -net_name eco_input_net_$index
  utl::info FLW 989 "Buffer eco_input_buffer_$index beside [get_full_name $pin]"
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
    # With ROUTE_MACRO_INPUT_BUFFER, a macro input at the far end of a long
    # wire gets a buffer of its own beside it, since a stronger driver at the
    # near end leaves the slew there (a 1.9 mm mask net of run clean_01 read
    # 0.96 ns at a 0.60 ns pin)
    if { [env_var_equals ROUTE_MACRO_INPUT_BUFFER 1] && [$pin is_load]
         && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
         && ![dict exists $resized [get_full_name $pin]] } {
      incr changed [buffer_at_load $pin]
      dict set resized [get_full_name $pin] sg13g2_buf_4
      set ::macro_input_buffers 1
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
  # A buffer put in by its load pin left the search's saved paths of that
  # pin stale, and the next worst slack stopped OpenSTA on an index out of
  # range in RequiredCmp::requiredsSave (run clean_04), so time afresh
  if { [info exists ::macro_input_buffers] } {
    unset ::macro_input_buffers
    sta::delays_invalid
    sta::arrivals_invalid
  }
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if { $inst eq "NULL" || [$pin is_load] || [$pin is_top_level_port] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > 0.3 && [upsize $inst resized] } {
        incr changed
      } elseif { $insert && $slew > 0.6 && [env_var_equals ROUTE_SETUP_BUFFER 1] } {
        # A stage that cannot grow and still drives a slow edge gets a
        # buffer beside it for its loads
        incr changed [buffer_beside $pin resized]
      }
    }
  }
  return $changed
}

# Put a delay cell in front of each endpoint that still misses hold after
# the resizer's repair, which leaves alone the data pins fed straight from a
# clock net, such as a lockup latch behind a clock divider. An endpoint gets
# one only where its setup slack keeps two delay cells' worth at the slow corner.
proc delay_hold_endpoints { } {
  # Take the names first, since each insertion invalidates the path ends
  set targets {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    lappend targets [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  set inserted 0
  foreach target $targets {
    lassign $target name slack
    set pin [get_pins -quiet $name]
    if { [get_ports -quiet $name] ne "" || $pin eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net ne "NULL" && [$net isDoNotTouch] } {
      utl::info FLW 964 "Hold at $name [format %.3f $slack] ns left: its net is held"
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup eq "INF" || $setup < 1.5 } {
      utl::info FLW 964 "Hold at $name [format %.3f $slack] ns left: setup slack $setup ns"
      continue
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index [incr ::eco_buffer_index]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    utl::info FLW 965 "Delay cell before $name, hold [format %.3f $slack] ns"
    incr inserted
  }
  return $inserted
}

# Put a buffer behind an input port that meets logic directly, such as a
# clock port or a scan input that the chain stitching tied to a flop
proc buffer_input_port { name cell } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 966 "No port $name to buffer"
  }
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set dbu [$block getDbUnitsPerMicron]
  set index [incr ::eco_buffer_index]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  utl::info FLW 967 "Port $name buffered by $cell"
}

# Repair in passes until nothing changes, then (with align) bring the
# divided clocks' roots to the partitions' registers, then repair hold with
# a margin for the sign-off corners' wider spread of RC, and legalize
proc repair_and_legalize { insert passes {align 0} } {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count [repair_electrical $::env(ROUTE_SETUP_MARGIN) $insert]
    utl::info FLW 962 "Pass $pass changed $count cells, worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
    if { $count == 0 } {
      break
    }
  }
  if { $align } {
    align_divided_clocks
  }
  repair_hold
  detailed_placement
  check_placement -verbose
}

# The nets from each divider register to the clock mux input where its
# divided clock starts, through buffers, inverters and delay cells, with the
# delay cells found on them. ECO_CLOCK_SOURCE_PINS names the mux inputs.
proc clock_source_paths { } {
  set nets {}
  set cells {}
  if { ![info exists ::env(ECO_CLOCK_SOURCE_PINS)] } {
    return [list $nets $cells]
  }
  set block [ord::get_db_block]
  foreach pin_name $::env(ECO_CLOCK_SOURCE_PINS) {
    if { ![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm_name] || [$block findInst $inst_name] eq "NULL" } {
      utl::error FLW 979 "No clock source pin $pin_name"
    }
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    for {set depth 0} {$depth < 32} {incr depth} {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        break
      }
      lappend nets $net
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver $other
        }
      }
      if { $driver eq "" } {
        break
      }
      set master [[$driver getInst] getMaster]
      if { ![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
        break
      }
      if { [string match sg13g2_dlygate* [$master getName]] } {
        lappend cells [[$driver getInst] getName]
      }
      set iterm [[$driver getInst] findITerm A]
    }
  }
  return [list $nets $cells]
}

# Fail on a delay cell between a clock divider and its mux, after a stage
# whose hold repair does not hold those nets: the clock tree stage's
proc check_clock_sources { stage } {
  lassign [clock_source_paths] nets cells
  utl::info FLW 938 "After $stage: [llength $nets] nets from the clock dividers to their muxes, [llength $cells] delay cells on them"
  if { [llength $cells] > 0 } {
    utl::error FLW 978 "Delay cells between a clock divider and its mux: [join $cells {, }]"
  }
}

# Repair hold with the clock source nets held. In run clean_04 the hold
# repair for the lockup latch behind the clock dividers put a delay cell on
# the clk_smp divider's output in each ECO pass, ahead of the clock mux, and
# so delayed the whole clk_smp tree by 1.24 ns at the slow corner: the
# flat check failed setup from the ports' smp_valid into the partitions and
# the alignment check read +0.734 ns against 0.7. With those nets held the
# resizer puts its cells on the data branches behind them.
proc repair_hold { } {
  set held {}
  foreach net [lindex [clock_source_paths] 0] {
    if { ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -match_cell_footprint -verbose
  if { [env_var_equals ROUTE_HOLD_DELAY_CELLS 1] } {
    delay_hold_endpoints
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Note each routed net's guides
proc guide_signatures { } {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    dict set signatures [$net getName] [lsort $boxes]
  }
  return $signatures
}

# Name the nets and gate pins over the antenna ratio
proc antenna_violators { } {
  set report_file $::env(ECO_WORK_DIR)/antenna_check.rpt
  check_antennas -report_file $report_file
  set input [open $report_file]
  set violators {}
  set net ""
  set pin ""
  foreach line [split [read $input] "\n"] {
    if { [regexp {^Net:\s+(\S+)} $line -> net] } {
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
    } elseif { [string match "*VIOLATED*" $line] && $net ne "" && $pin ne "" } {
      if { ![dict exists $violators $net] || [lsearch -exact [dict get $violators $net] $pin] < 0 } {
        dict lappend violators $net $pin
      }
    }
  }
  close $input
  return $violators
}

# Put a diode beside each gate pin of a net over the ratio, since its new
# wires can break the rule at another of its pins. The flow's repair_antennas
# is not used here: after it, the router's rerun in the top's shift pass
# stopped for good in one worker's rule-check set-up (runs/top_route_07.rst).
proc place_antenna_diodes { violators } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {3 * [$block getDbUnitsPerMicron]}]
  set count 0
  dict for {name pins} $violators {
    # The report escapes brackets as the database may or may not
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {"\\" ""} $name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 984 "No net $name for its antenna diodes"
    }
    foreach pin $pins {
      set split [string last "/" $pin]
      set name [string range $pin 0 [expr {$split - 1}]]
      if { [$block findInst $name] eq "NULL" && [$block findInst [string map {"\\" ""} $name]] eq "NULL" } {
        utl::error FLW 986 "No instance for the antenna pin $pin"
      }
    }

    # Skip a pin that has a diode of the net within 3 um. With
    # ROUTE_ANTENNA_ALL_PINS every gate pin of the net gets one, else only
    # the pins over the ratio.
    set diodes {}
    set sinks {}
    set failing [lmap pin $pins {string map {"\\" ""} $pin}]
    foreach iterm [$net getITerms] {
      set name [string map {"\\" ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
        lappend diodes [lrange [$iterm getAvgXY] 1 2]
      } elseif { [$iterm isInputSignal] && ([env_var_equals ROUTE_ANTENNA_ALL_PINS 1] || $name in $failing) } {
        lappend sinks $iterm
      }
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set near 0
      foreach diode $diodes {
        if { abs([lindex $diode 0] - $x) + abs([lindex $diode 1] - $y) < $reach } {
          set near 1
        }
      }
      if { $near } {
        continue
      }
      # Names go on from an earlier session's diodes
      while { [$block findInst eco_antenna_[incr ::eco_antenna_index]] ne "NULL" } {
      }
      set diode [odb::dbInst_create $block $master eco_antenna_$::eco_antenna_index]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes [list $x $y]
      incr count
    }
    $net setDoNotTouch $kept
  }
  global_connect
  utl::info FLW 985 "Placed $count antenna diodes on [dict size $violators] nets"
  return $count
}

# Run the detailed router. With ROUTE_DRT_ITERATIONS, each call stops after
# that many iterations and the call is repeated until no violation is left:
# on the top, the guide-tile iterations that follow the third stopped for
# good twice in one worker's rule-check set-up (runs/top_route_07.rst),
# while the first three, which cover the whole die, converge.
proc route_detailed { } {
  if { ![info exists ::env(ROUTE_DRT_ITERATIONS)] } {
    detailed_route {*}$::all_args
    return
  }
  set arguments [lreplace $::all_args [lsearch -exact $::all_args -droute_end_iter] \
    [expr {[lsearch -exact $::all_args -droute_end_iter] + 1}] -droute_end_iter $::env(ROUTE_DRT_ITERATIONS)]
  for {set call 1} {$call <= 8} {incr call} {
    detailed_route {*}$arguments
    set violations [detailed_route_num_drvs]
    utl::info FLW 987 "Router call $call left $violations violations"
    if { $violations == 0 } {
      return
    }
  }
  utl::error FLW 988 "The router left $violations violations after $call calls"
}

# Route again every net whose pins changed since the signatures were taken,
# and with trunks set, the nets with a non-default rule
proc route_changes { before trunks } {
  set block [ord::get_db_block]
  # A repair that buffered a memory input left its diode on the driver's
  # side (memory_diodes.tcl)
  move_memory_diodes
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

  # At the top, route the clock trunks, which have a rule of their own, anew
  # as well. The detailed router's repair in the top's first functional pass
  # cut three of them where it rerouted a stretch, and reported no violation
  # (runs/top_route_05.rst).
  if { $trunks } {
    set count 0
    foreach net [$block getNets] {
      if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    utl::info FLW 959 "Routing the $count nets with a non-default rule anew"
  }
  set guides [guide_signatures]
  global_route -end_incremental

  # The global router may also move the guides of a net that kept its wires,
  # to make room for the new ones. The detailed router then cannot reach that
  # net's pins along its old wires (DRT-0206), so such a net is routed anew.
  set moved 0
  dict for {name signature} [guide_signatures] {
    set net [$block findNet $name]
    if { [dict exists $guides $name] && [dict get $guides $name] ne $signature && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr moved
    }
  }
  utl::info FLW 960 "Routing $moved more nets whose guides the global router moved"
  route_detailed

  # Keep each routed state, so that a stopped pass can be studied or resumed
  write_db $::env(ECO_WORK_DIR)/routed_[incr ::routed_index].odb
}

# Each antenna round legalizes its own diodes and routes every net that they
# or the cells they moved touch, as a repair round does
proc repair_antenna_rounds { } {
  set round 0
  while { $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    set violators [antenna_violators]
    if { [dict size $violators] == 0 } {
      break
    }
    set before [net_signatures]
    global_route -start_incremental
    place_antenna_diodes $violators
    detailed_placement
    check_placement -verbose
    route_changes $before 0
    incr round
  }
  return $round
}

# Route the changed nets, protect the new wires against antennas, and route
# any net left without wires
proc reroute_changed { before } {
  set block [ord::get_db_block]
  route_changes $before [env_var_equals ROUTE_REROUTE_NDR 1]

  set round 0
  if { [env_var_equals ROUTE_ANTENNA_DIODES 1] } {
    set round [repair_antenna_rounds]
  }
  while { ![env_var_equals ROUTE_ANTENNA_DIODES 1] && [check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    # A diode may go on a net that the clock tree marked as not to be
    # touched, such as a trunk rerouted after its neighbours moved
    set kept {}
    foreach net [$block getNets] {
      if { [$net isDoNotTouch] } {
        $net setDoNotTouch 0
        lappend kept $net
      }
    }
    repair_antennas
    foreach net $kept {
      $net setDoNotTouch 1
    }
    route_detailed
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
    route_detailed
  }
}

# Put each partition input's antenna diode back on the net of its pin. Hold
# repair that buffers a partition input leaves the diode on the driver's
# side, so the driver's net still runs to the pin's place for a diode alone
# (800 um at u_channel3/smp_valid in run clean_02) while the pin's own net
# has none.
proc move_partition_diodes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stray {}
  foreach inst [$block getInsts] {
    if { ![string match partition_antenna_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set on_partition 0
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] eq "corr_channel" } {
        set on_partition 1
      }
    }
    if { !$on_partition } {
      lassign [$inst getLocation] x y
      lappend stray [list $inst $x $y]
    }
  }
  set moved 0
  foreach partition [$block getInsts] {
    if { [[$partition getMaster] getName] ne "corr_channel" || [llength $stray] == 0 } {
      continue
    }
    set bottom [[$partition getBBox] yMin]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set has_diode 0
      foreach other [$net getITerms] {
        if { [string match partition_antenna_* [[$other getInst] getName]] } {
          set has_diode 1
        }
      }
      if { $has_diode } {
        continue
      }
      # The diode stood below the pin's middle, past the row cut
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set best -1
      set best_distance [expr {40 * $dbu}]
      for {set index 0} {$index < [llength $stray]} {incr index} {
        lassign [lindex $stray $index] inst x y
        set distance [expr {abs($x - $pin_x) + abs($bottom - $y)}]
        if { $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
      }
      if { $best < 0 } {
        continue
      }
      set diode [lindex $stray $best 0]
      set pin [$diode findITerm A]
      $pin disconnect
      $pin connect $net
      set stray [lreplace $stray $best $best]
      incr moved
    }
  }
  utl::info FLW 995 "Moved $moved partition antenna diodes to the nets of their partition pins, [llength $stray] left elsewhere"
  return $moved
}

# Hold each listed endpoint's setup in the current constraints to its
# functional slack less a margin, and no less than a floor, so that hold repair in the shift mode,
# which keeps setup met, adds no more delay there than the functional mode
# allows (run clean_02 lost 0.398 ns of functional setup that way). A first
# budget of 1000 ns reads each path's delay and setup time; the second sets
# the budget from them.
proc apply_setup_budgets { file margin floor } {
  set handle [open $file]
  set entries [split [string trim [read $handle]] "\n"]
  close $handle
  set pins {}
  foreach entry $entries {
    lassign $entry name slack
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      set pin [get_ports -quiet $name]
    }
    if { [llength $pin] != 1 } {
      utl::warn FLW 980 "Endpoint $name of the functional budget was not found"
      continue
    }
    set_max_delay -ignore_clock_latency -to $pin 1000
    lappend pins [list $pin $slack]
  }
  set budgets {}
  foreach entry $pins {
    lassign $entry pin slack
    set free [get_property $pin slack_max]
    # An endpoint with no path in this mode keeps the wide budget
    if { ![string is double -strict $free] || abs($free) > 1e6 } {
      continue
    }
    # The floor keeps each budget over the setup margin of the electrical
    # repair, which would otherwise upsize every path held at its slack
    lappend budgets [list $pin [expr {1000 - $free + max($slack - $margin, $floor)}]]
  }
  foreach entry $budgets {
    lassign $entry pin budget
    set_max_delay -ignore_clock_latency -to $pin $budget
  }
  utl::info FLW 981 "Setup of [llength $budgets] endpoints held to their functional slack less $margin ns"
  return [llength $budgets]
}

# Take hold delay cells out of failing setup paths where the hold they
# guard has room. In run clean_04 the functional pass's hold repair for the
# clk_smp to clk_half crossing put ten sg13g2_dlygate4sd3_1 into the adder
# cone that u_hub.context_end_sample shares with the grant path, which then
# missed setup by 0.762 ns while the hold through the cell nearest the
# endpoint kept +0.53 ns at fast and +1.38 ns at slow. A cell goes only
# where every hold path through its output keeps, at each corner, more
# than the cell's largest delay there plus the hold margin; one cell a
# failing endpoint at a time, timed afresh after each batch.
proc remove_hold_cells_on_setup_paths { hold_margin } {
  set need [dict create fast [expr {0.32 + $hold_margin}] slow [expr {0.80 + $hold_margin}]]
  set removed 0
  for {set iteration 0} {$iteration < 40} {incr iteration} {
    # Take the candidates by name first, since each find_timing_paths
    # invalidates the path ends of the one before
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
      set pins {}
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if { $inst eq "NULL" || [$pin is_load] || [$pin is_top_level_port] } {
          continue
        }
        # Only the resizer's hold cells, which carry its hold prefix; the
        # path's clock part holds delay cells of the tree itself
        if { [string match sg13g2_dlygate* [get_property $inst ref_name]]
             && [string match hold* [get_full_name $inst]] } {
          lappend pins [get_full_name $pin] [get_full_name $inst]
        }
      }
      lappend candidates $pins
    }
    set names {}
    foreach pins $candidates {
      foreach {pin_name name} $pins {
        if { [lsearch -exact $names $name] >= 0 } {
          continue
        }
        set room 1
        foreach corner {fast slow} {
          foreach hold_end [find_timing_paths -path_delay min -through [get_pins $pin_name] -corner $corner -group_path_count 1 -endpoint_path_count 1] {
            if { [get_property $hold_end slack] < [dict get $need $corner] } {
              set room 0
            }
          }
        }
        if { $room } {
          lappend names $name
          break
        }
      }
    }
    set names [lsearch -all -inline -not -exact $names ""]
    if { [llength $names] == 0 } {
      break
    }
    # remove_buffers refuses delay cells, so join each cell's loads to its
    # input net and delete the cell and its output net; the reroute that
    # follows finds the input nets by their changed pins
    set block [ord::get_db_block]
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        utl::error FLW 958 "Hold cell $name not found"
      }
      set in_net [[$inst findITerm A] getNet]
      set out_iterm [$inst findITerm X]
      set out_net [$out_iterm getNet]
      if { $in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0 } {
        continue
      }
      foreach iterm [$out_net getITerms] {
        if { [$iterm getInst] ne $inst } {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }
    sta::delays_invalid
    sta::arrivals_invalid
    incr removed [llength $names]
  }
  utl::info FLW 957 "Removed $removed hold delay cells from failing setup paths, worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
  return $removed
}
