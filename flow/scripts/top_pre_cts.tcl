# Top clock tree preparation

set block [ord::get_db_block]

# Size the tree for Metal5, where its long runs are routed, rather than for
# the platform's lower-metal clock wire
set_wire_rc -clock -layer Metal5

# Take the divider registers off the clk_core tree
# They are clocked from the root after the tree is built, ahead of every
# balanced sink, so that the divided edges do not lag clk_core by their own
# clock-to-output delay and mux. The lockup latch that follows them in chain
# 8 stays on the tree, because on the root it was a clk_core sink 3 ns ahead
# of the others. Hold repair pads the shift path from the dividers into it.
foreach inst [$block getInsts] {
  if { [string match u_clock_generator.*_divider* [$inst getName]] } {
    set clock_pin [$inst findITerm CLK]
  } else {
    continue
  }
  utl::info FLW 961 "[$inst getName] left off the tree on [[$clock_pin getNet] getName]"
  $clock_pin disconnect
}

# Take adc_clk and its port buffer off the clk_smp root
# The port is forwarded from the capture registers' own leaf after the tree
# is built. Left on the root, its buffer also stops the tree builder from
# building clk_smp at all (CTS-0105).
set adc_port [$block findBTerm adc_clk]
set port_net [$adc_port getNet]
$adc_port disconnect
foreach iterm [$port_net getITerms] {
  set driver [$iterm getInst]
  if { [$iterm isOutputSignal] && [string match sg13g2_buf* [[$driver getMaster] getName]] } {
    utl::info FLW 962 "Removed port buffer [$driver getName] from adc_clk"
    odb::dbInst_destroy $driver
  }
}
if { [llength [$port_net getITerms]] == 0 } {
  odb::dbNet_destroy $port_net
} elseif { [$port_net getName] eq "adc_clk" } {
  $port_net rename clk_smp_root
}

# Free the clock muxes, which placement kept from being cloned, so that the
# tree builder can buffer their inputs
foreach inst [$block getInsts] {
  if { [string match u_clock_generator.u_*_mux.u_cell [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

# Lift the fences, which have placed their units, so that clock and repair
# buffers may be legalized wherever the tree puts them
foreach group [$block getGroups] {
  if { [$group getRegion] ne "NULL" } {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Trunks of clk_core and clk_half
# Each runs along the upper hub from its root mux at the SW corner to the
# middle of the die, branches there to a node between each pair of
# partitions, and ends on four taps, one under each partition's clk_core
# pin, so that every tap lies the same length of trunk from the root. The
# buffers are sg13g2_buf_16 about CLOCK_TRUNK_SPACING apart. The clk_half
# trunk copies the clk_core one 40 um lower, so that both divided and
# undivided edges cross the hub through the same stages.
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "corr_channel" } {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
set ::tap_x {}
foreach name $partitions {
  set box [[[$block findInst $name] findITerm clk_core] getBBox]
  lappend ::tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set partition_bottom [[[$block findInst [lindex $partitions 0]] getBBox] yMin]
set ::trunk_spacing [expr {round($::env(CLOCK_TRUNK_SPACING) * $dbu)}]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_buffers {}
set ::trunk_nets {}

proc trunk_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::trunk_buffers $buffer
  lappend ::trunk_nets $net
  return $net
}

# Lay a trunk from a root pin at height y and return its four tap nets
proc build_trunk { clock root_pin y } {
  set root_net [$root_pin getNet]
  lassign [[$root_pin getInst] getLocation] root_x root_y
  set middle [expr {([lindex $::tap_x 1] + [lindex $::tap_x 2]) / 2}]
  set net [trunk_buffer ${clock}_trunk_root $root_x $y $root_net]
  set steps [expr {max(1, round(double($middle - $root_x) / $::trunk_spacing))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set net [trunk_buffer ${clock}_trunk_$step [expr {$root_x + ($middle - $root_x) * $step / $steps}] $y $net]
  }
  set middle_net $net
  set taps {}
  foreach side {west east} first {0 2} {
    set node_x [expr {([lindex $::tap_x $first] + [lindex $::tap_x [expr {$first + 1}]]) / 2}]
    set node_net [trunk_buffer ${clock}_trunk_$side $node_x $y $middle_net]
    foreach index [list $first [expr {$first + 1}]] {
      lappend taps [trunk_buffer ${clock}_tap_$index [lindex $::tap_x $index] $y $node_net]
    }
  }
  return $taps
}

# Return the tap nearest a sink, east to west
proc nearest_tap { iterm taps } {
  lassign [[$iterm getInst] getLocation] x y
  set best 0
  for {set index 1} {$index < 4} {incr index} {
    if { abs($x - [lindex $::tap_x $index]) < abs($x - [lindex $::tap_x $best]) } {
      set best $index
    }
  }
  return [lindex $taps $best]
}

# Move each partition pin to its own clk_core tap
set root_pin [[$block findInst u_clock_generator.u_core_mux.u_cell] findITerm X]
set sinks [lmap iterm [[$root_pin getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set core_y [expr {$partition_bottom - round(($::env(MACRO_HALO) + 40) * $dbu)}]
set core_taps [build_trunk clk_core $root_pin $core_y]

# Give the top's own clk_core registers four roots of their own, beside the
# partition taps on the same trunk nodes, each taking the registers nearest
# its tap. On a partition's tap, the tree builder split them from the
# partition pin by cloning the tap's driver onto the held trunk (ODB-0373).
# top_cts.tcl delays these roots until the registers meet the partitions'
# own registers.
set register_nets {}
for {set index 0} {$index < 4} {incr index} {
  set tap [$block findInst clk_core_tap_$index]
  set register_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_core_registers_root_$index]
  set register_net [odb::dbNet_create $block clk_core_registers_$index]
  [$register_root findITerm A] connect [[$tap findITerm A] getNet]
  [$register_root findITerm X] connect $register_net
  $register_root setLocation {*}[$tap getLocation]
  $register_root setPlacementStatus PLACED
  $register_net setSigType CLOCK
  lappend register_nets $register_net
}
set registers 0
foreach iterm $sinks {
  set index [lsearch -exact $partitions [[$iterm getInst] getName]]
  if { $index < 0 } {
    set net [nearest_tap $iterm $register_nets]
    incr registers
  } else {
    set net [lindex $core_taps $index]
  }
  $iterm disconnect
  $iterm connect $net
}
foreach net $register_nets {
  if { [llength [$net getITerms]] == 1 } {
    set register_nets [lsearch -all -inline -not -exact $register_nets $net]
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 972 "clk_core trunk at y = [format %.1f [expr {$core_y / double($dbu)}]] um to 4 partition pins,\
  $registers registers on [llength $register_nets] roots of their own"

# Move each clk_half sink to the nearest clk_half tap
set root_pin [[$block findInst u_clock_generator.u_half_mux.u_cell] findITerm X]
set sinks [lmap iterm [[$root_pin getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set half_y [expr {$core_y - round(40 * $dbu)}]
set half_taps [build_trunk clk_half $root_pin $half_y]
foreach iterm $sinks {
  set tap [nearest_tap $iterm $half_taps]
  $iterm disconnect
  $iterm connect $tap
}
foreach net $half_taps {
  utl::info FLW 974 "[$net getName]: [expr {[llength [$net getITerms]] - 1}] sinks"
}

# Connect the trunk buffers' supplies now, since global_connect passes over
# cells that are held untouched (ODB-0383)
global_connect

# Keep the trunks as built through repair, on wires of twice the width and
# spacing on Metal4 and Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set rule [$block findNonDefaultRule clock_trunk]
foreach net $::trunk_nets {
  $net setSigType CLOCK
  if { [string match *_tap_* [$net getName]] } {
    continue
  }
  $net setNonDefaultRule $rule
  $net setDoNotTouch 1
}
foreach buffer $::trunk_buffers {
  $buffer setDoNotTouch 1
}

# Build trees only below the taps that hold registers and at the other roots
set tree_nets {}
foreach net $register_nets {
  if { [llength [$net getITerms]] > 1 } {
    lappend tree_nets [$net getName]
  }
}
foreach net [concat $core_taps $half_taps] {
  if { [llength [$net getITerms]] > 2 } {
    lappend tree_nets [$net getName]
  }
}
foreach domain {smp fab} {
  lappend tree_nets [[[[$block findInst u_clock_generator.u_${domain}_mux.u_cell] findITerm X] getNet] getName]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
utl::info FLW 973 "Trees built below [join $tree_nets {, }]"
