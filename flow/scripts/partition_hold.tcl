# Shift hold at the partitions' inputs, on the routed top after its
# partition antenna stage
#
# The shift pass repairs hold with both corners loaded and holds each
# endpoint's functional setup to a budget from a session of its own. In run
# release_11 it left u_channel3/smp_valid at -0.163 ns, though a session
# with the slow corner alone read +1.39 ns of functional setup there, and
# sign-off read shift hold -0.105 ns at the fast corner. This stage times the
# shift constraints at one corner, as sign-off does, and puts a delay cell
# beside the driver of each partition input pin under the margin, on that
# pin's branch alone. The functional check then runs in a session of its own.

source [file dirname [info script]]/flow_vars.tcl
set ::env(CORNERS) $::env(ECO_HOLD_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl
file mkdir $::env(ECO_WORK_DIR) $::env(ECO_RESULTS_DIR)

set ::all_args [list -output_drc $::env(ECO_WORK_DIR)/hold_drc.rpt -output_maze $::env(ECO_WORK_DIR)/hold_maze.log \
  -droute_end_iter 64 -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend ::all_args -or_seed $::env(OR_SEED)
}

# Partition input pins that a top register drives with hold slack under the
# margin. Paths from the block's ports are left out, since sign-off times
# them against the tester's scan window, not against the SDC's input delays.
proc partition_hold_pins { margin } {
  set block [ord::get_db_block]
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_full_name [get_property $path_end startpoint]]
    if { [llength [get_ports -quiet $start]] > 0 } {
      continue
    }
    set pin [get_property $path_end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "corr_channel" } {
      dict set pins [get_full_name $pin] [get_property $path_end slack]
    }
  }
  return $pins
}

proc report_partition_hold { stage margin } {
  set pins [partition_hold_pins $margin]
  dict for {pin slack} $pins {
    utl::info FLW 1001 "$stage: shift hold [format %.3f $slack] ns at $pin"
  }
  return $pins
}

read_sdc $::env(ECO_SDC)
read_routed_parasitics hold_before
set_propagated_clock [all_clocks]
set margin $::env(ECO_HOLD_MARGIN)
set failing [report_partition_hold "Before" $margin]

# Put the delay cell at the driver, so that the long wire to the partition
# stays on a cell output and no new gate meets it
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [net_signatures]
global_route -start_incremental
set index 0
foreach pin [dict keys $failing] {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  set driver ""
  foreach sink [$net getITerms] {
    if { [$sink isOutputSignal] } {
      set driver $sink
    }
  }
  if { $driver eq "" } {
    utl::error FLW 1002 "No cell drives $pin"
  }
  lassign [$driver getAvgXY] found x y
  while { [$block findInst eco_hold_[incr index]] ne "NULL" } {
  }
  set cell [odb::dbInst_create $block $master eco_hold_$index]
  set branch [odb::dbNet_create $block eco_hold_net_$index]
  $iterm disconnect
  $iterm connect $branch
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $branch
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  utl::info FLW 1003 "Delay cell eco_hold_$index on the branch of $pin, beside [[$driver getInst] getName]"
}
global_connect
detailed_placement
check_placement -verbose
# The delay cell's small output diffusion can leave the long wire to the
# partition pin over the antenna ratio, so the changed nets get the ECO's
# antenna rounds, diodes beside the gates, as in its passes
if { [info exists ::env(ECO_ANTENNA_ROUNDS)] } {
  set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) $::env(ECO_ANTENNA_ROUNDS)
}
reroute_changed $before
foreach inst $locked {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
set antenna_nets [check_antennas -report_file $::env(ECO_WORK_DIR)/hold_antenna.rpt]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS_DIR)/5_route.odb

# Read the result at the same corner
read_routed_parasitics hold_after
set_propagated_clock [all_clocks]
set left [report_partition_hold "After" 0.0]
set bare [bare_memory_inputs]
utl::info FLW 1004 "Stage checks: [dict size $failing] delay cells, [dict size $left] partition pins under 0 ns, $antenna_nets antenna nets, [detailed_route_num_drvs] routing violations, [llength $bare] memory inputs without a diode"
if { [dict size $left] > 0 || $antenna_nets > 0 || [detailed_route_num_drvs] > 0 || [llength $bare] > 0 } {
  utl::error FLW 1005 "The partition hold stage leaves [dict size $left] pins under 0 ns, $antenna_nets antenna nets, [detailed_route_num_drvs] routing violations and [llength $bare] memory inputs without a diode ([join [lrange $bare 0 9] {, }])"
}
