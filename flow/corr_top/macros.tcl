# Top macro placement and hub regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)
set halo_x $::env(MACRO_HALO_X)

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Set a macro's orientation and the lower-left corner of its outline, in um
proc put_macro { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 931 "[$inst getName] $orient at ([expr {[$box xMin] / double($dbu)}],\
    [expr {[$box yMin] / double($dbu)}])"
}

# Find the cells of some modules, by instance path
proc cells_of { patterns } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Fence cells inside a box, given in um
# A plain region lets global placement put other cells inside it, and
# legalization then moved one of them 733 um out (runs/top_place_03.rst).
proc keep_in_region { name cells x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 932 "Region $name holds [llength $cells] cells in\
    [format %.0f [expr {$x1 - $x0}]] x [format %.0f [expr {$y1 - $y0}]] um"
}

# Return the area of some cells in um2
proc cell_area { cells } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Put the four partitions in a row along the north edge, channel 0 in the west
set partitions [macros_of corr_channel]
if { [llength $partitions] != 4 } {
  utl::error FLW 933 "Expected four corr_channel partitions, found [llength $partitions]"
}
set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set partition_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]
set spacing [expr {($core_ux - $core_lx - 4 * $partition_width) / 3}]
set spacing [expr {floor($spacing / 0.48 + 1e-9) * 0.48}]
set partition_y [expr {$core_uy - $partition_height}]
set index 0
foreach inst $partitions {
  if { [$inst getName] ne "u_channel$index" } {
    utl::error FLW 934 "Partition [$inst getName] found where u_channel$index was expected"
  }
  put_macro $inst [expr {$core_lx + $index * ($partition_width + $spacing)}] $partition_y R0
  incr index
}
utl::info FLW 935 "Channels of [format %.2f $spacing] um between partitions"

# Hold the FIFOs in a column under the middle channel, the full height of
# the hub. The column is filled to 35%, because its register files' read
# muxes overflowed global routing between the memories at 50%.
set region_density 0.5
set hub_top [expr {$partition_y - $halo}]
set middle [expr {($core_lx + $core_ux) / 2}]
# The fabric clock's root mux and reset synchronizer stand with them, so that
# clk_fab runs from its north pin straight down the middle channel.
set fabric_roots {u_clock_generator.u_fab_mux.* u_reset_generator.u_fab_reset.*}
set fabric_cells [cells_of [concat u_fabric_interface.* $fabric_roots]]
set fabric_width [expr {[cell_area $fabric_cells] / $::env(FABRIC_FENCE_DENSITY) / ($hub_top - $core_ly)}]
set fabric_x0 [expr {floor(($middle - $fabric_width / 2) / 0.48) * 0.48}]
set fabric_x1 [expr {ceil(($middle + $fabric_width / 2) / 0.48) * 0.48}]
if { "fabric" in $::env(TOP_FENCES) } {
  keep_in_region fabric $fabric_cells $fabric_x0 $core_ly $fabric_x1 $hub_top
}

# Put the incoherent memories against the south edge on either side of the
# FIFOs, mirrored so that their pins face the hub logic above them
lassign [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] memory_west memory_east
set memory_width [expr {[[$memory_west getMaster] getWidth] / double($dbu)}]
put_macro $memory_west [expr {floor(($fabric_x0 - $halo_x - $memory_width) / 0.48) * 0.48}] $core_ly MX
put_macro $memory_east [expr {ceil(($fabric_x1 + $halo_x) / 0.48) * 0.48}] $core_ly MX

# Hold the loop engine beside the west memory, the full height of the hub.
# Timing-driven placement alone spread its multiplier over 2 mm of the hub,
# with single gates driving up to 0.29 pF. The region is filled to half
# density, because its multiplier overflowed global routing at 65%. Other
# cells that repair leaves inside it join its fence (top_repair_place.tcl).
set engine_cells [cells_of u_hub.u_engine.*]
set engine_width [expr {[cell_area $engine_cells] / $region_density / ($hub_top - $core_ly)}]
set engine_x1 [expr {floor(([[$memory_west getBBox] xMin] / double($dbu) - $halo_x) / 0.48) * 0.48}]
set engine_x0 [expr {floor(($engine_x1 - $engine_width) / 0.48) * 0.48}]
if { "loop_engine" in $::env(TOP_FENCES) } {
  keep_in_region loop_engine $engine_cells $engine_x0 $core_ly $engine_x1 $hub_top
}

# Hold the clock generator and the reset synchronizers at the SW corner beside
# clk_core, with the ADC capture beside its pins. They drive the whole die, so
# the placer would pull them to its middle. The receive registers need no
# region, since their partition's pins pull them under it.
set cells {}
foreach inst [cells_of {u_clock_generator.* u_reset_generator.* u_adc_capture.*}] {
  if { $inst ni $fabric_cells } {
    lappend cells $inst
  }
}
set width [expr {max([cell_area $cells] / $region_density / ($hub_top - $core_ly), 100.0)}]
if { "clocks_and_capture" in $::env(TOP_FENCES) } {
  keep_in_region clocks_and_capture $cells $core_lx $core_ly [expr {$core_lx + $width}] $hub_top
}

# Keep the clock muxes as they are, since timing repair cloned the fabric
# clock's root mux once to share its load
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_clock_generator.u_*_mux.u_cell [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
