# Top routing preparation

source $::env(FLOW_SCRIPTS)/route_layers.tcl

# Set the top's own reserve on each layer for global routing
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the clock nets on Metal4 and Metal5, for which the tree was sized.
# Metal2 is 3.7 times as resistive per um as Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Place antenna diodes at the partitions' edges
# The partitions' abstracts carry no antenna values, so a net that crosses
# their edge can break the rule in the layout while check_antennas passes. A
# diode stands below each partition input, past the row cut, and beside each
# gate that a partition output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set below [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
set diodes 0

# A diode that lands in a region joins its group, since the regions hold
# their own cells only
proc add_diode { net x y } {
  upvar 1 block block diode_master diode_master diodes diodes
  set diode [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region eq "NULL" } {
      continue
    }
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $group addInst $diode
      }
    }
  }
  incr diodes
}

foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne "corr_channel" } {
    continue
  }
  set bottom [[$partition getBBox] yMin]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$bottom - $below}]
      continue
    }
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if { [$sink isInputSignal] && [[$gate getMaster] getType] ne "BLOCK" } {
        add_diode $net {*}[$gate getLocation]
      }
    }
  }
}
utl::info FLW 971 "Placed $diodes antenna diodes at the partitions' pins"

# And beside the memories' inputs and the gates that their outputs drive
source $::env(FLOW_SCRIPTS)/memory_diodes.tcl
place_memory_diodes

global_connect
detailed_placement
check_placement -verbose
