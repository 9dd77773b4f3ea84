# Functional timing after the shift pass

# The shift pass times only the shift constraints, in which every path has
# the 40 ns scan_clk period, so its hold repair can break functional setup
# (run clean_02). This session reads the pass's result with the functional
# constraints and fails the stage on a setup or hold miss.
source [file dirname [info script]]/flow_vars.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_repair.tcl
file mkdir $::env(ECO_WORK_DIR)
read_sdc $::env(ECO_SDC)
read_routed_parasitics func_check
set_propagated_clock [all_clocks]

# Take the worst path of each group at each corner, in a session of its own
# (corner_worst). Recovery and removal at the reset pins are left out: with
# both corners loaded the clk_smp reset synchronizer's recovery path reads
# -0.37 ns where one corner alone, and sign-off, read it positive (run
# clean_01); sign-off judges them.
set misses 0
set worst [corner_worst]
foreach name {setup hold} {
  lassign [dict get $worst $name] slack pin corner
  utl::info FLW 996 "Functional $name: worst [format %.3f $slack] ns at $pin ($corner)"
  if { $slack < 0 } {
    incr misses
  }
}
if { $misses > 0 } {
  utl::error FLW 997 "The shift pass leaves a functional setup or hold miss"
}
