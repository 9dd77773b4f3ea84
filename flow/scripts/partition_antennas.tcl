# Antenna diodes beside every gate that a partition output drives, on the
# routed top after its closing ECO
#
# The routing stage puts a diode beside each such gate (top_pre_route.tcl),
# but the ECO's hold repair then puts delay cells between a partition output
# and its gate, and the new cell's input has no diode. The partition's
# driver reaches its pin only through the partition's own upper metal, so the
# top's lower wires to that input gather charge with no diffusion on them
# while they are etched. check_antennas counts the driver at the pin and
# passes; the kit's antenna deck made strict about the layer at which a
# diffusion joins the net read ratios up to 2,071 against 200 at four such
# inputs of run release_10 (runs/antenna_01.rst).

source [file dirname [info script]]/flow_vars.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl
file mkdir $::env(ECO_WORK_DIR) $::env(ECO_RESULTS_DIR)

set ::all_args [list -output_drc $::env(ECO_WORK_DIR)/antenna_drc.rpt -output_maze $::env(ECO_WORK_DIR)/antenna_maze.log \
  -droute_end_iter 64 -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend ::all_args -or_seed $::env(OR_SEED)
}

# Every gate pin on a net that a partition output drives
proc partition_gate_pins { } {
  set block [ord::get_db_block]
  set wanted {}
  foreach partition [$block getInsts] {
    if { [[$partition getMaster] getName] ne "corr_channel" } {
      continue
    }
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isOutputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if { [$sink isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL" } {
          dict lappend wanted [$net getName] "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
      }
    }
  }
  return $wanted
}

# The worst functional hold slack over the corners, each timed alone
# (corner_worst), leaving out the reset pins as the functional check does
proc worst_hold { } {
  lassign [dict get [corner_worst] hold] slack pin corner
  return [list $slack "$pin ($corner)"]
}

# One round: with every placed cell locked, so that only new cells move,
# optionally repair functional hold, put a diode beside each gate that a
# partition output drives and has none within 3 um, legalize, and route the
# nets whose pins changed. Locking comes before the router's incremental
# mode starts.
proc antenna_round { hold } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [net_signatures]
  global_route -start_incremental
  if { $hold } {
    repair_hold
  }
  # A gate is taken once: legalizing can put its diode more than 3 um away
  set wanted {}
  dict for {net pins} [partition_gate_pins] {
    foreach pin $pins {
      if { ![info exists ::diode_done($pin)] } {
        dict lappend wanted $net $pin
        set ::diode_done($pin) 1
      }
    }
  }
  set placed [place_antenna_diodes $wanted]
  detailed_placement
  check_placement -verbose
  # The clock trunks, which have a rule of their own, are routed anew as in
  # every ECO round, since the router's repair around new cells can cut them
  route_changes $before [env_var_equals ROUTE_REROUTE_NDR 1]
  foreach inst $locked {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  return $placed
}

# New cells' names go on from the ECO passes' own
set ::eco_buffer_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^eco_\w+?_(\d+)$} [$inst getName] -> index] && $index > $::eco_buffer_index } {
    set ::eco_buffer_index $index
  }
}

read_sdc $::env(ECO_SDC)
remove_fillers
utl::info FLW 991 "[llength [concat {*}[dict values [partition_gate_pins]]]] gate pins on [dict size [partition_gate_pins]] nets that partition outputs drive"
set placed [antenna_round 0]

# Routing the diodes anew can shorten a partition output's wires, which the
# hold repair of the shift pass counted on, so functional hold is repaired
# again, and the diodes follow any new gate
set rounds $::env(ECO_ANTENNA_HOLD_ROUNDS)
for {set round 0} {1} {incr round} {
  read_routed_parasitics antenna_$round
  set_propagated_clock [all_clocks]
  lassign [worst_hold] slack pin
  utl::info FLW 994 "Round $round: functional hold [format %.3f $slack] ns at $pin"
  if { $slack >= 0 || $round == $rounds } {
    break
  }
  incr placed [antenna_round 1]
}

# The rule as the flow checks it: the last reroute can leave a net over the
# ratio, which then gets the ECO's own antenna rounds, and hold is read again
if { [info exists ::env(ECO_ANTENNA_ROUNDS)] } {
  set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) $::env(ECO_ANTENNA_ROUNDS)
}
if { [repair_antenna_rounds] > 0 } {
  # Those rounds leave the trunks as they were, so they are routed anew
  # once more
  set before [net_signatures]
  global_route -start_incremental
  route_changes $before [env_var_equals ROUTE_REROUTE_NDR 1]
  read_routed_parasitics antenna_final
  set_propagated_clock [all_clocks]
  lassign [worst_hold] slack pin
  utl::info FLW 994 "After the antenna rounds: functional hold [format %.3f $slack] ns at $pin"
}
set antenna_nets [check_antennas -report_file $::env(ECO_WORK_DIR)/partition_antenna.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS_DIR)/5_route.odb

utl::info FLW 992 "Stage checks: $placed diodes placed, $antenna_nets antenna nets, [detailed_route_num_drvs] routing violations, functional hold [format %.3f $slack] ns"
if { $antenna_nets > 0 || $slack < 0 } {
  utl::error FLW 993 "The partition antenna stage ends with $antenna_nets antenna nets and functional hold [format %.3f $slack] ns"
}
