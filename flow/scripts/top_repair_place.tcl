# Top setup repair at placement

# Hold test_mode again, so that every root mux selects its functional clock,
# and keep the muxes from being cloned
set_case_analysis 0 [get_ports test_mode]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_clock_generator.u_*_mux.u_cell [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
source $::env(FLOW_SCRIPTS)/repair_place.tcl

# Add the repair's new cells inside a fence to the fence's group
# The repair puts a buffer beside the pins that it drives, and its cells join
# no group, so legalization would otherwise move every one of them out of the
# fence, up to half its width away.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region eq "NULL" } {
    continue
  }
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $group addInst $inst
        incr joined
      }
    }
  }
  utl::info FLW 936 "Fence [$group getName] took $joined cells that repair put inside it"
}
