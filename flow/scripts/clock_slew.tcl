# Clock slew repair on a routed database

# Put a buffer beside each group of register clock pins whose slew at the
# slow corner is over the limit, and give it those pins. Such a group hangs
# at the far end of a long leaf wire, where a tree builder's cluster reached
# across the die, and the wire's own resistance slows its edge whatever drives it.
# The pins of one net are grouped by place first, since one buffer at the
# middle of pins 1.5 mm apart left them at 0.33 ns (run clean_01).
proc repair_clock_slew { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew > $limit } {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] [list [get_full_name $pin] $slew]
    }
  }
  set inserted 0
  dict for {name sinks} $groups {
    foreach cluster [clock_pin_clusters $sinks [expr {100 * $dbu}]] {
      incr inserted [buffer_clock_pins $name $cluster $limit]
    }
  }
  return $inserted
}

# Split slow clock pins into groups whose pins lie within reach of the
# group's first pin
proc clock_pin_clusters { sinks reach } {
  set placed {}
  foreach sink $sinks {
    lassign [[sta::sta_to_db_pin [get_pins [lindex $sink 0]]] getAvgXY] found x y
    lappend placed [list {*}$sink $x $y]
  }
  return [place_clusters $placed $reach]
}

# Group entries {item value x y} whose place lies within reach of the
# group's first entry
proc place_clusters { placed reach } {
  set clusters {}
  foreach sink [lsort -integer -index 2 $placed] {
    lassign $sink pin slew x y
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index 0] first_pin first_slew first_x first_y
      if { abs($x - $first_x) + abs($y - $first_y) <= $reach } {
        lset clusters $index [linsert [lindex $clusters $index] end $sink]
        set joined 1
        break
      }
    }
    if { !$joined } {
      lappend clusters [list $sink]
    }
  }
  return $clusters
}

proc buffer_clock_pins { name sinks limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  set sx 0
  set sy 0
  foreach sink $sinks {
    lassign $sink pin_name slew x y
    lappend pins [get_pins $pin_name]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {double($sx) / [llength $pins] / $dbu}]
  set y [expr {double($sy) / [llength $pins] / $dbu}]
  set index [incr ::eco_buffer_index]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
  set net [$block findNet eco_clock_net_$index]
  if { $net ne "NULL" } {
    $net setSigType CLOCK
  }
  utl::info FLW 968 "Clock net $name: [llength $pins] pins over [format %.3f $limit] ns (worst [format %.3f [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]]) get a buffer at ([format %.1f $x], [format %.1f $y])"
  return 1
}

# Hold the clock tree's own cells where they stand, so that legalizing the
# buffers and delay cells that a round adds moves none of them. A trunk
# buffer that moved took its long trunk net back to the router, which could
# not reconnect it (DRT-0206).
proc hold_clock_cells { } {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus FIRM
        incr held
      }
    }
  }
  utl::info FLW 969 "Held $held clock tree cells in place"
}

# Register clock pins below a clock root, through buffers, inverters,
# delay cells and clock gates
proc clock_tree_sinks { root } {
  set sinks {}
  set nets [list [[sta::sta_to_db_pin [get_pins $root]] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      set output ""
      foreach other [$inst getITerms] {
        if { [$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL" } {
          set output $other
        }
      }
      if { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] && $output ne "" } {
        lappend nets [$output getNet]
      } elseif { [$master findMTerm GCLK] ne "NULL" && $pin_name eq "CLK" && $output ne "" } {
        lappend nets [$output getNet]
      } elseif { $pin_name in {CLK GATE GATE_N} } {
        dict set sinks "[$inst getName]/$pin_name" 1
      }
    }
  }
  return $sinks
}

# Spread of the active-edge latency over the registers below each root, at
# one corner: {root {name {pin arrival}}}, keyed by the database's names,
# which escape brackets unlike the timer's
proc clock_tree_arrivals { roots corner } {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  foreach root $roots {
    set sinks [clock_tree_sinks $root]
    set arrivals {}
    dict for {clock pins} $latencies {
      dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm eq "NULL" } {
          continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if { [dict exists $sinks $name] && [dict exists $corners $corner] } {
          dict set arrivals $name [list $pin [expr {[dict get $corners $corner] * 1e9}]]
        }
      }
    }
    if { [dict size $arrivals] == 0 } {
      utl::error FLW 991 "No register found below $root"
    }
    utl::info FLW 993 "Clock below $root: [dict size $sinks] register pins in the tree, [dict size $arrivals] timed at $corner"
    dict set found $root $arrivals
  }
  return $found
}

# Count the trees whose spread is over the limit
proc clock_skew_misses { roots limit corner } {
  set missed 0
  dict for {root arrivals} [clock_tree_arrivals $roots $corner] {
    set values [lmap entry [dict values $arrivals] {lindex $entry 1}]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    utl::info FLW 990 "Clock below $root: [dict size $arrivals] registers, spread [format %.3f $spread] ns at $corner"
    if { $spread > $limit } {
      incr missed
    }
  }
  return $missed
}

# Delay the early registers of each tree whose spread is over the limit,
# so that the spread comes under the target. The early pins of a leaf net
# are grouped by place, eight at most behind one buffer, since one buffer
# over a net's five early pins 320 um apart gave them 198.63 ps of slew at
# the typical corner (run clean_02).
proc repair_clock_skew { roots limit target corner buffer_cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  dict for {root arrivals} [clock_tree_arrivals $roots $corner] {
    set values [lmap entry [dict values $arrivals] {lindex $entry 1}]
    set latest [tcl::mathfunc::max {*}$values]
    if { $latest - [tcl::mathfunc::min {*}$values] <= $limit } {
      continue
    }
    set early {}
    dict for {name entry} $arrivals {
      lassign $entry pin arrival
      if { $arrival < $latest - $target } {
        set net [[sta::sta_to_db_pin $pin] getNet]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        dict lappend early [$net getName] [list $pin $arrival $x $y]
      }
    }
    dict for {net_name sinks} $early {
      foreach cluster [place_clusters $sinks [expr {60 * $dbu}]] {
        for {set first 0} {$first < [llength $cluster]} {incr first 8} {
          set group [lrange $cluster $first [expr {$first + 7}]]
          set pins {}
          set sx 0
          set sy 0
          foreach sink $group {
            lassign $sink pin arrival x y
            lappend pins $pin
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
          }
          set x [expr {double($sx) / [llength $pins] / $dbu}]
          set y [expr {double($sy) / [llength $pins] / $dbu}]
          set index [incr ::eco_buffer_index]
          insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
            -buffer_name eco_skew_buffer_$index -net_name eco_skew_net_$index
          set net [$block findNet eco_skew_net_$index]
          if { $net ne "NULL" } {
            $net setSigType CLOCK
          }
          set earliest [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 1}]]
          utl::info FLW 992 "Clock net $net_name: [llength $pins] registers from [format %.3f $earliest] ns, [format %.3f [expr {$latest - $earliest}]] ns before the latest, get a buffer at ([format %.1f $x], [format %.1f $y])"
          incr inserted
        }
      }
    }
  }
  return $inserted
}

# Bring each divided clock's registers to the partitions' registers on
# clk_core at the slow corner by delay cells in front of the tree's root
# buffer, as the clock tree stage does from the placement's estimate.
# ECO_ALIGN_CLOCKS lists {clock root_buffer registers}: the registers that
# meet the partitions are held, midway between the earliest and the latest,
# within ECO_ALIGN_WINDOW of the partitions' registers, whose own latency
# comes from the partition's slow view. In run clean_04 the routed top's
# clk_smp tree, with the divider's output repaired and no hold cell ahead of
# its mux, reached the ports' registers 0.43 to 0.91 ns before their
# partners, where the specification allows 0.7.
# The edges are measured in a session with the slow corner alone, since
# with both corners loaded the divided clock took the fast corner's latency
# up to its mux at the slow corner too (1.151 ns at both; clk_smp at
# u_channel_port0.smp_q[1] read 2.779 ns against 3.195 ns alone).
# The clock tree stage sets its delay cells from the placement's estimate,
# and the routed tree can come out later than that estimate, so a late tree
# loses the delay cells in front of its root buffer one at a time, the clock
# tree stage's as well as this step's own.
proc align_measure { clock pattern } {
  set ::env(ALIGN_DB) $::env(ECO_WORK_DIR)/align.odb
  set ::env(ALIGN_CLOCK) $clock
  set ::env(ALIGN_PATTERN) $pattern
  set ::env(ALIGN_SPEF) $::routed_spef(slow)
  write_db $::env(ALIGN_DB)
  set output [exec openroad -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/align_measure.tcl 2>@ stderr]
  file delete $::env(ALIGN_DB)
  if { ![regexp {ALIGN target ([\d.]+) registers ([\d.]+)} $output -> target arrival] } {
    utl::error FLW 945 "The alignment session printed no edges:\n$output"
  }
  return [list $target $arrival]
}

# A delay cell of the library, the kind that the clock tree stage and this
# alignment put in front of a divided clock's root buffer
proc delay_cell { inst } {
  return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

proc align_divided_clocks { } {
  set window $::env(ECO_ALIGN_WINDOW)
  set block [ord::get_db_block]
  foreach {clock root_name pattern} $::env(ECO_ALIGN_CLOCKS) {
    set root [$block findInst $root_name]
    if { $root eq "NULL" } {
      utl::error FLW 946 "No root buffer $root_name for $clock"
    }
    set added 0
    set removed 0
    while { 1 } {
      lassign [align_measure $clock $pattern] target arrival
      set ahead [[$root findITerm A] getNet]
      set driver ""
      foreach iterm [$ahead getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $target - $arrival > $window && $removed == 0 && $added < 4 } {
        # One more delay cell in front of the root buffer
        set index [incr ::eco_buffer_index]
        set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] eco_align_$index]
        set stage_net [odb::dbNet_create $block eco_align_net_$index]
        set held [$root isDoNotTouch]
        set held_net [$ahead isDoNotTouch]
        $root setDoNotTouch 0
        $ahead setDoNotTouch 0
        [$root findITerm A] disconnect
        [$root findITerm A] connect $stage_net
        [$stage findITerm A] connect $ahead
        [$stage findITerm X] connect $stage_net
        $root setDoNotTouch $held
        $ahead setDoNotTouch $held_net
        $stage_net setSigType CLOCK
        $stage setLocation {*}[$root getLocation]
        $stage setPlacementStatus PLACED
        incr added
      } elseif { $arrival - $target > $window && $driver ne "" && [delay_cell $driver]
                && [llength [$ahead getITerms]] == 2 && [llength [$ahead getBTerms]] == 0 && $added == 0 } {
        # Take out the delay cell in front of the root buffer, whether an
        # earlier round or the clock tree stage put it in
        set input [[$driver findITerm A] getNet]
        set held [$root isDoNotTouch]
        $root setDoNotTouch 0
        [$root findITerm A] disconnect
        [$root findITerm A] connect $input
        $root setDoNotTouch $held
        $driver setDoNotTouch 0
        $ahead setDoNotTouch 0
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $ahead
        incr removed
      } else {
        break
      }
      sta::delays_invalid
      sta::arrivals_invalid
    }
    utl::info FLW 948 "$clock registers $pattern at [format %.3f $arrival] ns and partition registers at\
      [format %.3f $target] ns (slow, measured alone) after $added delay cells added and $removed removed at $root_name"
  }
}
