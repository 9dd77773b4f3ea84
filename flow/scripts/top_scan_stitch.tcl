# Top scan chains by clock domain

# Chains 8 and 9 run through the top's own flops. In shift mode every domain
# takes scan_clk through its own root mux and tree, so each chain keeps its
# domains in runs, with a lockup latch wherever it changes tree:
#   chain 8  the dividers, clk_core, clk_smp, then the western clk_half flops
#   chain 9  the eastern clk_half flops, then clk_fab
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the domain of a clock net by walking back to its root mux
set ::root_muxes [dict create \
  u_clock_generator.u_core_mux.u_cell core \
  u_clock_generator.u_smp_mux.u_cell smp \
  u_clock_generator.u_half_mux.u_cell half \
  u_clock_generator.u_fab_mux.u_cell fab]

proc clock_domain { net } {
  global root_muxes
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [dict exists $root_muxes [$inst getName]] } {
      return [dict get $root_muxes [$inst getName]]
    }
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf* $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort flops along columns 50 um wide, west to east, up one column and down
# the next
proc serpentine { flops } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set column_width [expr {50 * $dbu}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $x $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# Group the scan flops by domain, walking each clock net once
set domains [dict create core {} smp {} half {} fab {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm SCD] eq "NULL" } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![info exists net_domain($clock_net)] } {
    set net_domain($clock_net) [clock_domain $clock_net]
  }
  set domain $net_domain($clock_net)
  if { $domain eq "" } {
    utl::error FLW 951 "Cannot find the root clock mux of [$inst getName]"
  }
  set flop_domain($inst) $domain
  dict lappend domains $domain $inst
}
dict for {domain flops} $domains {
  utl::info FLW 952 "[llength $flops] scan flops on the $domain tree"
}

# Order each chain, then split the clk_half flops to balance the two
# The divider registers are clocked from the root, ahead of every tree, so
# they open chain 8. Their one path into a later flop needs a hold fix. At
# the end of the chain, a clk_half flop launched into them and missed setup
# in functional timing by 2.8 ns, which no repair can mend.
foreach domain {core smp half fab} {
  set ordered($domain) [serpentine [dict get $domains $domain]]
}
set dividers {}
set others {}
foreach inst $ordered(core) {
  if { [string match u_clock_generator.*_divider* [$inst getName]] } {
    lappend dividers $inst
  } else {
    lappend others $inst
  }
}
set ordered(core) $others
set total [expr {[llength $ordered(core)] + [llength $dividers] + [llength $ordered(smp)] + [llength $ordered(half)] + [llength $ordered(fab)]}]
set western [expr {$total / 2 - [llength $ordered(core)] - [llength $dividers] - [llength $ordered(smp)]}]
set chain_flops(8) [concat $dividers $ordered(core) $ordered(smp) [lrange $ordered(half) 0 [expr {$western - 1}]]]
set chain_flops(9) [concat [lrange $ordered(half) $western end] $ordered(fab)]

# Keep a synchronizer's first stage off the end of a chain
foreach index {8 9} {
  set flops $chain_flops($index)
  for {set position [expr {[llength $flops] - 1}]} {[string match *stage1* [[lindex $flops $position] getName]]} {incr position -1} {}
  set last [lindex $flops $position]
  set chain_flops($index) [concat [lreplace $flops $position $position] [list $last]]
}

# Lay the flops on a line in chain order while stitching
# The stitcher orders a chain by nearest neighbour from its lowest-left flop,
# so the flops of each chain stand on a horizontal line, in the order chosen
# above, until the chains are stitched. Their own places are restored after.
set saved {}
set core_box [$block getCoreArea]
foreach index {8 9} {
  set x [$core_box xMin]
  set y [expr {[$core_box yMin] + ($index - 8) * 100 * $dbu}]
  foreach inst $chain_flops($index) {
    lappend saved [list $inst {*}[$inst getLocation]]
    $inst setLocation $x $y
    incr x [expr {$dbu / 2}]
  }
}

# Give each chain a clock of its own, so that the stitcher keeps them apart
# The flow's constraints are read again at the next stage.
foreach index {8 9} {
  foreach inst $chain_flops($index) {
    set chain_of([$inst getName]) $index
  }
  set clock_pins($index) {}
}
foreach pin [get_pins */CLK] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if { [info exists chain_of($name)] } {
    lappend clock_pins($chain_of($name)) $pin
  }
}
delete_clock [all_clocks]
foreach index {8 9} {
  create_clock -name chain_$index -period 40.0 $clock_pins($index)
}

# Stitch
set_dft_config -max_chains 1 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "stitch_in_{}" \
  -scan_out_name_pattern "stitch_out_{}"
report_dft_config
execute_dft_plan
foreach entry $saved {
  lassign $entry inst x y
  $inst setLocation $x $y
}

# Move each chain's ends onto the RTL's scan ports
# The first flop's scan input joins the port's own net, and a buffer drives
# the scan output's net, so that the written netlist names both ports.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach chain [[$block getDft] getScanChains] {
  set first_inst [[lindex [[lindex [[lindex [$chain getScanPartitions] 0] getScanLists] 0] getScanInsts] 0] getInst]
  set index [expr {[lsearch -exact $chain_flops(8) $first_inst] >= 0 ? 8 : 9}]
  set flops $chain_flops($index)

  set made_in [$chain getScanIn]
  set made_out [$chain getScanOut]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set first_scd [[lindex $flops 0] findITerm SCD]
  set made_net [$first_scd getNet]
  $first_scd disconnect
  $first_scd connect [$scan_in getNet]
  foreach bterm [$made_net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  odb::dbNet_destroy $made_net

  set last_q [[lindex $flops end] findITerm Q]
  set q_net [$last_q getNet]
  foreach bterm [$q_net getBTerms] {
    if { [string match stitch_out_* [$bterm getName]] } {
      odb::dbBTerm_destroy $bterm
    }
  }
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $q_net
  [$buffer findITerm X] connect $out_net
  lassign [$scan_out getFirstPinLocation] found pin_x pin_y
  $buffer setLocation $pin_x [expr {$pin_y + 10 * $dbu}]
  $buffer setPlacementStatus PLACED

  $chain setScanIn $scan_in
  $chain setScanOut $scan_out
  utl::info FLW 953 "Chain $index: [llength $flops] flops from scan_in\[$index\] to scan_out\[$index\],\
    first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
}

# Put a lockup latch where a chain changes tree
# A sg13g2_dllrq_1 on the launching flop's clock is open while that clock is
# low, so the next tree may clock its first flop up to half a period late.
# The latch after the divider registers is named so that it joins them on
# the root net after the tree is built (top_pre_cts.tcl, top_cts.tcl).
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
foreach index {8 9} {
  set previous ""
  foreach inst $chain_flops($index) {
    set divider [string match u_clock_generator.*_divider* [$inst getName]]
    set domain [expr {$divider ? "root" : $flop_domain($inst)}]
    if { $previous ne "" && $domain ne $previous } {
      set name [expr {$previous eq "root" ? "scan_lockup_divider" : "scan_lockup_${index}_$domain"}]
      set scd [$inst findITerm SCD]
      set chain_net [$scd getNet]
      set latch [odb::dbInst_create $block $latch_master $name]
      set latch_net [odb::dbNet_create $block $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_tie]
      $scd disconnect
      $scd connect $latch_net
      [$latch findITerm D] connect $chain_net
      [$latch findITerm Q] connect $latch_net
      [$latch findITerm GATE_N] connect [[$launcher findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$tie findITerm L_HI] connect $tie_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
      }
      utl::info FLW 955 "Chain $index: lockup latch $name from [$launcher getName] into [$inst getName]"
    }
    set previous $domain
    set launcher $inst
  }
}

# Count where each chain changes tree
foreach index {8 9} {
  set previous ""
  set changes {}
  foreach inst $chain_flops($index) {
    set domain $flop_domain($inst)
    if { $domain ne $previous && $previous ne "" } {
      lappend changes "$previous to $domain at [$inst getName]"
    }
    set previous $domain
  }
  utl::info FLW 954 "Chain $index changes tree [llength $changes] times: [join $changes {, }]"
}
