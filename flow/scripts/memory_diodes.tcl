# Antenna diodes at the memories
#
# A memory's own wire from its pin to its gates takes a cumulative ratio of
# up to 82.4, 41% of the kit's 200 (ANTENNAMAXAREACAR in the kit's LEFs), so
# a route that check_antennas passes with its ratio margin can still put the
# gate over the rule in the layout. A diode beside the pin, past
# the row cut, joins the net on the lowest layers, so that no layer's wires
# reach a memory gate with no diffusion on them while they are etched. An
# input tied to a constant whose tie cell drives that pin alone gets its tie
# cell moved to that place instead, since the tie cell's output is a
# diffusion too: the flow's tie repair places it by the memory's origin, up to
# 600 um from the pin. A gate that a memory output drives gets a diode beside
# it, as a partition's outputs do at the top. The memories are the kit's
# RM_IHPSG13_* macros; the caller legalizes the cells.

# The tie cell that drives the net and nothing but the memory pin, or ""
proc memory_own_tie { net } {
  set tie ""
  set loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [$master getName]] } {
      set tie [$iterm getInst]
    } elseif { [$iterm isInputSignal] && [$master getType] ne "CORE_ANTENNACELL" } {
      incr loads
    }
  }
  return [expr {$loads == 1 ? $tie : ""}]
}

# The group whose region holds (x, y), or NULL
proc memory_region_group { x y } {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if { $region eq "NULL" } {
      continue
    }
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return $group
      }
    }
  }
  return NULL
}

# A diode at (x, y) that lands in a region joins the region's group, since
# the regions hold their own cells only
proc add_memory_diode { net x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create $block $master memory_antenna_[incr ::memory_diode_index]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set group [memory_region_group $x $y]
  if { $group ne "NULL" } {
    $group addInst $diode
  }
}

proc place_memory_diodes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    utl::error FLW 1020 "No sg13g2_antennanp cell for the memory diodes"
  }
  # Past the row cut on each side of the memory, as cut_rows.tcl takes it
  set halo_x [expr {[info exists ::env(MACRO_HALO_X)] ? $::env(MACRO_HALO_X) : $::env(MACRO_HALO)}]
  set out_x [expr {round(($halo_x + 2.0) * $dbu)}]
  set out_y [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
  set ::memory_diode_index 0
  set memories 0
  set inputs 0
  set ties 0
  set gates 0
  foreach memory [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$memory getMaster] getName]] } {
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
        # Out of the memory's edge nearest the pin's middle
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $out_x - [$master getWidth]}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $out_x}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $out_y - [$master getHeight]}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $out_y}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance diode_x diode_y
        set diode_x [expr {min(max($diode_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set diode_y [expr {min(max($diode_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        # A tie cell moves only within its own region, or outside all
        set tie [memory_own_tie $net]
        if { $tie ne "" && [$tie getGroup] ne [memory_region_group $diode_x $diode_y] } {
          set tie ""
        }
        if { $tie ne "" } {
          $tie setLocation $diode_x $diode_y
          $tie setPlacementStatus PLACED
          incr ties
        } else {
          add_memory_diode $net $diode_x $diode_y
          incr inputs
        }
      } elseif { [$iterm isOutputSignal] } {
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
    utl::error FLW 1021 "No memory for the memory antenna diodes"
  }
  utl::info FLW 1022 "Placed $::memory_diode_index antenna diodes at $memories memories:\
    $inputs inputs, $gates gates that their outputs drive; moved $ties tie cells beside their inputs"
  return $::memory_diode_index
}

# Put each memory input's diode back on the net of its pin. A repair that
# buffers a memory input leaves the diode on the driver's side, so the
# driver's net runs to the pin's place for a diode alone while the pin's own
# net has none. A diode is stray when no memory pin is on its net; it goes to
# the nearest memory input within 80 um that has neither a diode nor its own
# tie cell. Returns the number moved.
proc move_memory_diodes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stray {}
  foreach inst [$block getInsts] {
    if { ![string match memory_antenna_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set on_memory 0
    foreach iterm [$net getITerms] {
      if { [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] } {
        set on_memory 1
      }
    }
    if { !$on_memory } {
      lappend stray [list $inst {*}[[$inst findITerm A] getAvgXY]]
    }
  }
  set moved 0
  set bare 0
  foreach memory [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$memory getMaster] getName]] } {
      continue
    }
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] } {
        continue
      }
      set covered 0
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if { [string match memory_antenna_* $name] \
             || ([$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]) } {
          set covered 1
        }
      }
      if { $covered } {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set best -1
      set best_distance [expr {80 * $dbu}]
      for {set index 0} {$index < [llength $stray]} {incr index} {
        lassign [lindex $stray $index] inst found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if { $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
      }
      if { $best < 0 } {
        incr bare
        continue
      }
      set pin [[lindex $stray $best 0] findITerm A]
      $pin disconnect
      $pin connect $net
      set stray [lreplace $stray $best $best]
      incr moved
    }
  }
  utl::info FLW 1023 "Moved $moved memory antenna diodes to the nets of their memory pins,\
    [llength $stray] left elsewhere, $bare memory inputs with neither a diode nor a tie cell"
  return $moved
}

# The memory inputs whose net has neither a memory diode nor a tie cell
proc bare_memory_inputs { } {
  set bare {}
  foreach memory [[ord::get_db_block] getInsts] {
    if { ![string match RM_IHPSG13_* [[$memory getMaster] getName]] } {
      continue
    }
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] } {
        continue
      }
      set covered 0
      foreach other [$net getITerms] {
        if { [string match memory_antenna_* [[$other getInst] getName]] \
             || ([$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]) } {
          set covered 1
        }
      }
      if { !$covered } {
        lappend bare "[$memory getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $bare
}
