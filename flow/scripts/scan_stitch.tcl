# Scan chains

# Stitch by location now that every flop has one. The stitcher numbers its
# chains from 0, so at a level whose own chains start later it makes ports of
# its own, and their nets are moved to the RTL's scan ports afterwards.
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
if { $first_chain == 0 } {
  set scan_in_pattern "scan_in\[{}\]"
  set scan_out_pattern "scan_out\[{}\]"
} else {
  set scan_in_pattern "stitch_in_{}"
  set scan_out_pattern "stitch_out_{}"
}
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing $::env(SCAN_CLOCK_MIXING) \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern $scan_in_pattern \
  -scan_out_name_pattern $scan_out_pattern
report_dft_config

# Remove the tie cell that held an unused scan output low, once the port
# has left its net. Left in place, its net keeps the port's name and the
# written netlist drives the port twice.
proc remove_tie_net { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    odb::dbNet_destroy $net
    return
  }
  if { [llength $iterms] != 1 } {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
    return
  }
  utl::info FLW 943 "Removed [$inst getName], which tied [$net getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Note the nets of the declared scan outputs before stitching
set block [ord::get_db_block]
set tied_nets {}
foreach port [$block getBTerms] {
  if { [string match "scan_out*" [$port getName]] } {
    lappend tied_nets [$port getNet]
  }
}

execute_dft_plan

foreach net $tied_nets {
  remove_tie_net $net
}

# Move each chain's ends onto the RTL's scan ports
for {set chain 0} {$first_chain > 0 && $chain < $::env(SCAN_CHAINS)} {incr chain} {
  set index [expr {$first_chain + $chain}]
  foreach {made declared} [list stitch_in_$chain "scan_in\[$index\]" stitch_out_$chain "scan_out\[$index\]"] {
    set made_port [$block findBTerm $made]
    set declared_port [$block findBTerm $declared]
    if { $made_port eq "NULL" || $declared_port eq "NULL" } {
      utl::error FLW 941 "Cannot move chain $chain from $made to $declared"
    }
    set chain_net [$made_port getNet]
    set old_net [$declared_port getNet]
    $made_port disconnect
    odb::dbBTerm_destroy $made_port
    $declared_port disconnect
    $declared_port connect $chain_net

    remove_tie_net $old_net
  }
  utl::info FLW 942 "Chain $chain stitched from scan_in\[$index\] to scan_out\[$index\]"
}

# Buffer each scan output that a flop drives directly, because the flop may
# also feed logic, and every output port needs a buffer of its own. The top's
# scan outputs come from the partitions and are left as they are.
if { $first_chain == 0 } {
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  set core [$block getCoreArea]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set chain_net [$port getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation [[$port getBBox] xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 944 "Buffered scan_out\[$chain\] with [$buffer getName]"
  }
}
