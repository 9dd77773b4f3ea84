# Antenna values of a partition's pins

proc area_of { areas key kind } {
  if { [dict exists $areas $key $kind] } {
    return [dict get $areas $key $kind]
  }
  return 0.0
}

# Read each library pin's gate and diffusion area from the LEFs that the flow
# loaded, since the database gives them to Tcl only through vector arguments
proc read_pin_antennas { lef_files } {
  set areas {}
  foreach lef_file $lef_files {
    set input [open $lef_file]
    set macro ""
    set pin ""
    foreach line [split [read $input] "\n"] {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
        set pin ""
      } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
        set pin ""
      } elseif { $pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value] } {
        set key $macro/$pin
        dict set areas $key $kind [expr {[area_of $areas $key $kind] + $value}]
      }
    }
    close $input
  }
  return $areas
}

# Write into the abstract each pin's gate area (the inputs it reaches inside)
# and diffusion area (its drivers and diodes), so that the top repairs and
# checks the nets that cross the partition's edge
proc add_pin_antennas { lef_file } {
  set lef_files [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set areas [read_pin_antennas $lef_files]
  set block [ord::get_db_block]
  set pins {}
  set missing 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      # A partition's pin with no gate or diffusion inside carries no values
      if { ![dict exists $areas $key] && [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      if { ![dict exists $areas $key] } {
        incr missing
        utl::warn FLW 980 "No antenna area for $key on [$bterm getName]"
        continue
      }
      set gate [expr {$gate + [area_of $areas $key GATE]}]
      set diffusion [expr {$diffusion + [area_of $areas $key DIFF]}]
    }
    dict set pins [$bterm getName] [list $gate $diffusion]
  }
  if { $missing > 0 } {
    utl::error FLW 981 "$missing partition pins reach a library pin without antenna values"
  }

  # Insert the values after each pin's USE statement
  set input [open $lef_file]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $lef_file w]
  set pin ""
  set written 0
  foreach line $lines {
    if { [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
      set pin [string map {"\\" ""} $name]
    }
    puts $output $line
    if { $pin ne "" && [regexp {^\s*USE\s+SIGNAL} $line] && [dict exists $pins $pin] } {
      lassign [dict get $pins $pin] gate diffusion
      set bpin [lindex [[[ord::get_db_block] findBTerm $pin] getBPins] 0]
      set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
      if { $gate > 0 } {
        puts $output "    ANTENNAMODEL OXIDE1 ;"
        puts $output "      ANTENNAGATEAREA [format %.4f $gate] LAYER [$layer getName] ;"
      }
      if { $diffusion > 0 } {
        puts $output "    ANTENNADIFFAREA [format %.4f $diffusion] LAYER [$layer getName] ;"
      }
      incr written
      set pin ""
    }
  }
  close $output
  if { $written != [dict size $pins] } {
    utl::error FLW 982 "Antenna values written for $written of [dict size $pins] partition pins"
  }
  utl::info FLW 983 "Antenna values written for $written partition pins"
}
