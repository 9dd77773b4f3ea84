# Divider alignment session, one corner of the func mode

source [file join [file dirname [info script]] report_flat.tcl]

# The clock pin of the register that holds a start or end point
proc register_clock {name} {
  set pin [get_pins $name]
  if { [get_property $pin is_register_clock] } {
    return $pin
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if { [get_property $other is_register_clock] } {
      return $other
    }
  }
  return ""
}

# Edge of a clock at a register, measured once
proc arrival_at {pin clock} {
  set key [get_full_name $pin],$clock
  if { ![info exists ::arrivals($key)] } {
    set ::arrivals($key) [edge_arrival $pin $clock]
  }
  return $::arrivals($key)
}

# Pair each divided-clock register with its clk_core partner, from every
# crossing path before the cuts, since a cut path still joins two registers
set records {}
set capped 0
set skipped 0
foreach divided {clk_half clk_smp} {
  if { ![llength [get_clocks -quiet $divided]] } {
    continue
  }
  puts "PROGRESS pairs of $divided with clk_core"
  foreach {launch capture} [list clk_core $divided $divided clk_core] {
    lassign [register_pairs $launch $capture max] found count
    incr capped $count
    dict for {key slack} $found {
      lassign $key start end
      set start_pin [register_clock $start]
      set end_pin [register_clock $end]
      if { $start_pin eq "" || $end_pin eq "" } {
        incr skipped
        continue
      }
      if { $launch eq "clk_core" } {
        set register $end_pin
        set partner $start_pin
      } else {
        set register $start_pin
        set partner $end_pin
      }
      set register_time [arrival_at $register $divided]
      set partner_time [arrival_at $partner clk_core]
      if { $register_time eq "" || $partner_time eq "" } {
        incr skipped
        continue
      }
      lappend records [json::write object clock [text $divided] direction [text "$launch to $capture"] \
        register [text [get_full_name $register]] partner [text [get_full_name $partner]] \
        register_arrival [ns $register_time] partner_arrival [ns $partner_time] \
        offset [ns [expr {$register_time - $partner_time}]]]
    }
  }
}

set result [dict create corner [text $::env(REPORT_CORNER)] pairs [json::write array {*}$records] \
  capped $capped skipped $skipped]
set handle [open $::env(REPORT_OUTPUT) w]
puts $handle [json::write object {*}$result]
close $handle
puts "PROGRESS wrote $::env(REPORT_OUTPUT) with [llength $records] register pairs"
