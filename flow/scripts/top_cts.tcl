# Top clock tree finishing and timing repair

set block [ord::get_db_block]

# Clock the dividers from the root, ahead of the clk_core tree
set root_net [[[$block findInst u_clock_generator.u_core_mux.u_cell] findITerm X] getNet]
foreach inst [$block getInsts] {
  if { [string match u_clock_generator.*_divider* [$inst getName]] } {
    [$inst findITerm CLK] connect $root_net
  } else {
    continue
  }
  utl::info FLW 963 "[$inst getName] clocked from [$root_net getName]"
}

# Find the clk_smp leaf that clocks most of the ADC capture registers
set leaves {}
foreach inst [$block getInsts] {
  if { [string match u_adc_capture.sample_\[iqv\]* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL" } {
    dict incr leaves [[[$inst findITerm CLK] getNet] getName]
  }
}
if { [dict size $leaves] == 0 } {
  utl::error FLW 965 "No ADC capture register found on the clk_smp tree"
}
set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
set leaf_net [$block findNet $leaf_name]

# Forward adc_clk from that leaf through a port buffer
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] adc_clk_buffer]
set port_net [$block findNet adc_clk]
if { $port_net eq "NULL" } {
  set port_net [odb::dbNet_create $block adc_clk]
}
[$buffer findITerm A] connect $leaf_net
[$buffer findITerm X] connect $port_net
[$block findBTerm adc_clk] connect $port_net
foreach iterm [$leaf_net getITerms] {
  if { [$iterm isOutputSignal] } {
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 964 "adc_clk forwarded from $leaf_name, which clocks [dict get $leaves $leaf_name] capture registers"
global_connect
detailed_placement

# Read the constraints again with the tree built, so that clocks propagate
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC_FILES) {
  uplevel #0 [list source $sdc_file]
}
estimate_parasitics -placement

# Read the partition's own clock latency from its slow view, midway between
# its shortest and longest clock tree path
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *corr_channel_slow.lib]
set handle [open $view]
set text [read $handle]
close $handle
regexp {pin\("clk_core"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> shortest
regexp {pin\("clk_core"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> longest
set partition_latency [expr {($shortest + $longest) / 2}]

# Find the mean slow-corner edge at the partitions' own registers
proc partition_arrival { partition_latency } {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [get_pins u_channel*/clk_core] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $times clk_core slow] } {
      utl::error FLW 968 "No slow-corner clk_core edge at [get_full_name $pin]: $times"
    }
    set total [expr {$total + [sta::time_sta_ui [dict get $times clk_core slow]] + $partition_latency}]
    incr count
  }
  return [expr {$total / $count}]
}
proc register_arrival { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  return [sta::time_sta_ui [dict get $means slow]]
}
set target [partition_arrival $partition_latency]
utl::info FLW 966 "Partition registers on clk_core at [format %.3f $target] ns (slow), [format %.3f $partition_latency] ns of it inside"

# Leave the divided trees as built while the views carry no tree, because
# the clock pin's latency is then that of one unbuffered net
if { !$::env(PARTITION_TREE) } {
  set target 0.0
  utl::warn FLW 969 "No clock tree in the partition views, so the divided trees are not delayed"
}

# Put one delay cell in front of an input pin, next to its cell
proc delay_ahead { iterm name } {
  set block [ord::get_db_block]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
  set stage_net [odb::dbNet_create $block $name]
  set net [$iterm getNet]
  # Free a held trunk buffer and its input net while the input is moved
  set held [[$iterm getInst] isDoNotTouch]
  set held_net [$net isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $stage_net
  [$stage findITerm A] connect $net
  [$iterm getInst] setDoNotTouch $held
  $net setDoNotTouch $held_net
  [$stage findITerm X] connect $stage_net
  $stage setLocation {*}[[$iterm getInst] getLocation]
  $stage setPlacementStatus PLACED
  estimate_parasitics -placement
}

# Balance clk_half against the partitions' registers
# The clk_half trunk copies the clk_core one, so the two differ by the
# divider and its mux on one side and the partition's own tree on the other.
# Delay cells go in front of the earlier trunk, each one re-measured.
set core_input [[$block findInst clk_core_trunk_root] findITerm A]
set half_input [[$block findInst clk_half_trunk_root] findITerm A]
set added 0
set arrival [register_arrival clk_half]
while { $::env(PARTITION_TREE) && abs($target - $arrival) > 0.3 && $added < 16 } {
  if { $target > $arrival } {
    delay_ahead $half_input clk_half_delay_$added
  } else {
    delay_ahead $core_input clk_core_delay_$added
    set target [partition_arrival $partition_latency]
  }
  incr added
  set arrival [register_arrival clk_half]
}
utl::info FLW 967 "clk_half registers at [format %.3f $arrival] ns and partition registers at\
  [format %.3f $target] ns (slow) after $added delay cells"

# Delay the top's own clk_core registers at their roots alike until they
# meet the partitions' registers
set added 0
set arrival [register_arrival clk_core]
while { $target - $arrival > 0.3 && $added < 16 } {
  for {set index 0} {$index < 4} {incr index} {
    set register_root [$block findInst clk_core_registers_root_$index]
    if { $register_root ne "NULL" } {
      delay_ahead [$register_root findITerm A] clk_core_registers_delay_${index}_$added
    }
  }
  incr added
  set arrival [register_arrival clk_core]
}
utl::info FLW 975 "clk_core registers at [format %.3f $arrival] ns (slow) after $added delay cells at each root"

# Delay the clk_smp tree at its root until its registers meet the partitions
# A sg13g2_buf_16 drives the tree behind the delay cells, which are too weak
# for its root net.
set root_pin [[$block findInst u_clock_generator.u_smp_mux.u_cell] findITerm X]
set tree_net [$root_pin getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_smp_root_buffer]
set buffer_net [odb::dbNet_create $block clk_smp_root_buffer]
$root_pin disconnect
$root_pin connect $buffer_net
[$root_buffer findITerm A] connect $buffer_net
[$root_buffer findITerm X] connect $tree_net
$root_buffer setLocation {*}[[$root_pin getInst] getLocation]
$root_buffer setPlacementStatus PLACED
estimate_parasitics -placement
set added 0
set arrival [register_arrival clk_smp]
while { $target - $arrival > 0.3 && $added < 16 } {
  delay_ahead [$root_buffer findITerm A] clk_smp_delay_$added
  incr added
  set arrival [register_arrival clk_smp]
}
utl::info FLW 970 "clk_smp registers at [format %.3f $arrival] ns (slow) after $added delay cells at its root"
global_connect
detailed_placement

# Hold the delay cells and root buffers, because repair cloned the clk_core
# registers' root buffer onto the root net, ahead of its delay cells
foreach inst [$block getInsts] {
  if { [regexp {^clk_\w+_(delay_[\d_]+|root_buffer|registers_root_\d)$} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# Repair with the tree built
source $::env(FLOW_SCRIPTS)/repair_cts.tcl

# The repair above times hold with the divided clocks propagated, and a
# delay cell that it put between a divider and its clock mux would delay
# that clock's whole tree (runs/clean_04b.rst): the stage fails on one. The
# ECO holds those nets in its own hold repair and checks again at its end.
if { [info exists ::env(CTS_CLOCK_SOURCE_PINS)] } {
  source $::env(FLOW_SCRIPTS)/route_repair.tcl
  set ::env(ECO_CLOCK_SOURCE_PINS) $::env(CTS_CLOCK_SOURCE_PINS)
  check_clock_sources "the clock tree's repair"
}
