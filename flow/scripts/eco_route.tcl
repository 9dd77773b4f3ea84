# Closing ECO on the routed layout

#
# ECO_MODE func, the default, starts from the flow's routed database and
# repairs slew, capacitance, setup and hold with the flow's functional
# constraints. ECO_MODE shift starts from the func pass's result and repairs
# hold only, with the scan shift constraints in ECO_SDC: in shift every tree
# hangs from scan_clk, so registers of different domains meet with the skew
# between their trees, which the functional constraints never time.

source [file dirname [info script]]/flow_vars.tcl
source $::env(SCRIPTS_DIR)/load.tcl
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if { $mode eq "func" } {
  load_design 5_route.odb 5_route.sdc
  set ::env(ALIGN_SDC) $::env(RESULTS_DIR)/5_route.sdc
} else {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$::env(ECO_RESULTS_DIR)/5_route.odb"}]
  source $::env(PLATFORM_DIR)/setRC.tcl
}
source $::env(FLOW_SCRIPTS)/route_repair.tcl
source $::env(FLOW_SCRIPTS)/clock_slew.tcl
# A pass may take fewer antenna rounds than the flow's route stage
if { [info exists ::env(ECO_ANTENNA_ROUNDS)] } {
  set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) $::env(ECO_ANTENNA_ROUNDS)
}
file mkdir $::env(ECO_WORK_DIR) $::env(ECO_RESULTS_DIR)

# Rename each net that shares its name with an instance, since a netlist
# cannot declare both
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" && [llength [$net getBTerms]] == 0 } {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 973 "Renamed $renamed nets that shared an instance's name"

# Route with the flow's own settings
set ::all_args [list -output_drc $::env(ECO_WORK_DIR)/eco_drc.rpt -output_maze $::env(ECO_WORK_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend ::all_args -or_seed $::env(OR_SEED)
}

# The shift pass also mends the clock slew at the registers, whose limit
# holds in every mode, after the functional repair has settled
proc clock_slew_limit { } {
  if { $::mode ne "func" && [info exists ::env(ROUTE_CLOCK_SLEW_LIMIT)] } {
    return $::env(ROUTE_CLOCK_SLEW_LIMIT)
  }
  return ""
}

# Clock trees whose spread the shift pass holds under a limit, in shift
# mode, where scan_clk reaches every tree and the spread below each root is
# that of its own clock
proc clock_skew_roots { } {
  if { $::mode ne "func" && [info exists ::env(ECO_SKEW_ROOTS)] } {
    return $::env(ECO_SKEW_ROOTS)
  }
  return ""
}

# Count the misses that sign-off would fail on
proc misses { margin } {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set electrical 0
  foreach line [split $report "\n"] {
    if { [string match "*VIOLATED*" $line] } {
      incr electrical
      puts $line
    }
  }
  set ::electrical_misses $electrical
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 971 "Worst setup [format %.3f $setup] ns, worst hold [format %.3f $hold] ns, $electrical slew and capacitance violations"
  set clock 0
  if { [clock_slew_limit] ne "" } {
    foreach pin [sta::all_registers -clock_pins] {
      if { [get_property $pin slew_max] > [clock_slew_limit] } {
        incr clock
      }
    }
    utl::info FLW 972 "$clock register clock pins with a slew over [clock_slew_limit] ns"
  }
  set ::clock_misses $clock
  set ::skew_misses 0
  if { [clock_skew_roots] ne "" } {
    set ::skew_misses [clock_skew_misses [clock_skew_roots] $::env(ECO_SKEW_LIMIT) slow]
  }
  return [expr {$electrical + $clock + $::skew_misses + ($setup < $margin) + ($hold < 0)}]
}

remove_fillers
if { $mode ne "func" } {
  # Before the router's incremental mode starts, since a change of status
  # inside it sends the trunks back to the router
  hold_clock_cells
}
set antenna_check [expr {![info exists ::env(ECO_ANTENNA_CHECK)] || $::env(ECO_ANTENNA_CHECK) != 0}]
set round 0
set extra_rounds 0
while { 1 } {
  read_routed_parasitics ${mode}_$round
  if { $mode ne "func" && $round == 0 } {
    # The port budgets count from the mean clock arrival of the built tree
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    # Repair hold at the partitions' inputs against a larger uncertainty,
    # since their fast view, written on the flow's nominal extraction, read
    # 0.056 ns more hold slack at u_channel0/reg_wdata[21] than flat timing
    # on sign-off's extraction (run clean_01)
    if { [info exists ::env(ECO_PARTITION_HOLD_UNCERTAINTY)] } {
      set_clock_uncertainty -hold $::env(ECO_PARTITION_HOLD_UNCERTAINTY) [get_pins $::env(ECO_PARTITION_CLOCK_PINS)]
    }
    # Keep the hold repair inside each path's functional setup slack, which
    # a session with the functional constraints wrote before this pass
    if { [info exists ::env(ECO_BUDGET_FILE)] } {
      set_propagated_clock [all_clocks]
      apply_setup_budgets $::env(ECO_BUDGET_FILE) $::env(ECO_BUDGET_MARGIN) $::env(ECO_BUDGET_FLOOR)
    }
  }
  set_propagated_clock [all_clocks]
  set missed [misses 0]
  set antenna_nets 0
  if { $antenna_check } {
    set antenna_nets [check_antennas]
  }
  if { $missed + $antenna_nets == 0 } {
    break
  }

  # Past the last round, up to two more rounds mend what sign-off would fail
  # on and a reroute can leave: slew, capacitance, antennas and hold
  set extra [expr {$round >= $::env(ECO_ROUNDS)}]
  set hold_miss [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0}]
  if { $extra && ($::electrical_misses + $antenna_nets + $hold_miss + $::skew_misses + $::clock_misses == 0 || $extra_rounds == 2) } {
    break
  }
  if { $extra } {
    incr extra_rounds
    utl::info FLW 974 "Round [expr {$round + 1}] follows the last: $::electrical_misses slew and capacitance misses, $antenna_nets antenna nets, $::skew_misses clock trees over their spread, $::clock_misses register clock pins over the slew limit"
  }
  incr round

  set before [net_signatures]
  global_route -start_incremental
  if { $extra && $mode eq "func" } {
    repair_electrical $::env(ROUTE_SETUP_MARGIN) 1
    repair_hold
    if { [env_var_equals ECO_HOLD_CELL_RECOVERY 1] } {
      remove_hold_cells_on_setup_paths $::env(ROUTE_HOLD_MARGIN)
    }
    move_partition_diodes
    detailed_placement
    check_placement -verbose
  } elseif { $mode eq "func" } {
    # Buffer the input ports that meet logic directly, then upsize or buffer
    # the drivers on misses, then repair hold
    if { $round == 1 && [info exists ::env(ECO_PORT_BUFFERS)] } {
      foreach {port cell} $::env(ECO_PORT_BUFFERS) {
        buffer_input_port $port $cell
      }
    }
    repair_and_legalize 1 4 [info exists ::env(ECO_ALIGN_CLOCKS)]
    # Hold repair can fill a cone that a failing setup path shares
    if { [env_var_equals ECO_HOLD_CELL_RECOVERY 1] } {
      remove_hold_cells_on_setup_paths $::env(ROUTE_HOLD_MARGIN)
    }
    move_partition_diodes
  } else {
    # Every round, since the skew buffers can slow the pins they take
    # (run clean_02)
    if { [clock_slew_limit] ne "" } {
      repair_clock_slew [clock_slew_limit]
    }
    # Once the slew buffers are routed, delay the early registers of a tree
    # that spreads too far
    if { $round >= 2 && [clock_skew_roots] ne "" } {
      repair_clock_skew [clock_skew_roots] $::env(ECO_SKEW_LIMIT) $::env(ECO_SKEW_TARGET) slow $::env(ECO_SKEW_BUFFER)
    }
    # Slew and capacitance hold in every mode, so mend what the functional
    # pass left; with the shift constraints no setup path is near failing
    repair_electrical $::env(ROUTE_SETUP_MARGIN) 1
    repair_hold
    move_partition_diodes
    detailed_placement
    check_placement -verbose
  }
  reroute_changed $before
}

# Antennas that the last reroute left, where the pass ends the stage
if { $antenna_check && [env_var_equals ROUTE_ANTENNA_DIODES 1] && [repair_antenna_rounds] > 0 } {
  read_routed_parasitics ${mode}_antenna
  misses 0
}

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS_DIR)/5_route.odb
if { $mode eq "func" } {
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(ECO_RESULTS_DIR)/5_route.sdc
}

# Stage checks
# Slew, capacitance, fanout and antenna misses fail the stage, since sign-off
# fails on each. Fanout counts no antenna diode, as sign-off's does not.
set fanout_limit 8
set fanout_misses 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      incr loads
    }
  }
  if { $loads > $fanout_limit } {
    utl::warn FLW 975 "Net [$net getName] has a fanout of $loads"
    incr fanout_misses
  }
}
# Antennas count only after the last pass, since each pass routes again
set antenna_nets [check_antennas -report_file $::env(ECO_WORK_DIR)/${mode}_antenna.rpt]
if { !$antenna_check } {
  set antenna_nets 0
}
misses 0
# A delay cell between a divider and its clock mux delays the whole divided
# tree in functional mode, which the shift constraints do not time
set source_cells [lindex [clock_source_paths] 1]
if { [llength $source_cells] > 0 } {
  utl::error FLW 978 "Delay cells between a clock divider and its mux: [join $source_cells {, }]"
}
# A memory input without its diode breaks the strict antenna rule where
# check_antennas passes (memory_diodes.tcl)
set bare [bare_memory_inputs]
if { [llength $bare] > 0 } {
  utl::warn FLW 1024 "Memory inputs with neither a diode nor a tie cell: [join [lrange $bare 0 9] {, }]"
}
utl::info FLW 976 "Stage checks: $::electrical_misses slew and capacitance misses, $fanout_misses fanout misses, $antenna_nets antenna nets, $::clock_misses register clock pins over the slew limit, [llength $bare] memory inputs without a diode"
# With ECO_ELECTRICAL_AFTER a session of its own (electrical_upsize.tcl)
# follows the pass, upsizes each driver over its slew or capacitance limit
# and fails on any miss left, so the pass leaves its slew and capacitance
# misses to that session
set electrical_failing $::electrical_misses
if { [env_var_equals ECO_ELECTRICAL_AFTER 1] && $::electrical_misses > 0 } {
  utl::warn FLW 1014 "$::electrical_misses slew and capacitance misses left to the electrical session that follows"
  set electrical_failing 0
}
if { $electrical_failing + $fanout_misses + $antenna_nets + $::clock_misses + [llength $bare] > 0 } {
  utl::error FLW 977 "The $mode pass ends with electrical, antenna, memory diode or clock slew misses"
}
