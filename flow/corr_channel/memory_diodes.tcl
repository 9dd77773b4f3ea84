# Channel routing preparation: the global routing layers, then an antenna
# diode beside each memory input and beside each gate that a memory output
# drives

source $::env(FLOW_SCRIPTS)/route_layers.tcl

# A memory's own wire from its pin to its gates takes up to 41% of the
# cumulative antenna ratio, and check_antennas with a ratio margin still
# leaves such inputs over the rule in the layout. A diode beside the pin, past
# the row cut, joins the net on the lowest layers, so that no layer's wires
# reach a memory gate with no diffusion on them while they are etched. Inputs
# tied to a constant are left out: their tie cells stand beside the pin and
# are their diffusion. A gate that a memory output drives gets a diode beside
# it, as a partition's outputs do at the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode_master eq "NULL" } {
  utl::error FLW 1020 "No sg13g2_antennanp cell for the memory diodes"
}
set out [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
set diodes 0
set inputs 0
set gates 0

proc add_memory_diode { net x y } {
  upvar 1 block block diode_master diode_master diodes diodes
  set diode [odb::dbInst_create $block $diode_master memory_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

proc tie_driven { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set memories 0
foreach memory [$block getInsts] {
  if { ![[$memory getMaster] isBlock] } {
    continue
  }
  incr memories
  set box [$memory getBBox]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      if { [tie_driven $net] } {
        continue
      }
      # Out of the memory's edge nearest the pin's middle, past the halo
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $out}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $out}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $out}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $out}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance diode_x diode_y
      set diode_x [expr {min(max($diode_x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
      set diode_y [expr {min(max($diode_y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
      add_memory_diode $net $diode_x $diode_y
      incr inputs
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if { [$sink isInputSignal] && ![[$gate getMaster] isBlock] } {
          add_memory_diode $net {*}[$gate getLocation]
          incr gates
        }
      }
    }
  }
}
if { $memories == 0 } {
  utl::error FLW 1021 "No memory in the channel for its antenna diodes"
}
utl::info FLW 1022 "Placed $diodes antenna diodes at $memories memories: $inputs inputs, $gates gates that their outputs drive"

global_connect
detailed_placement
check_placement -verbose
