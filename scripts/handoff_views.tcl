# Hand-off views of one level, one step a session

package require json::write
json::write indented false
fconfigure stdout -buffering line

proc text {value} {
  return [json::write string $value]
}

proc write_json {fields} {
  set handle [open $::env(HANDOFF_OUTPUT) w]
  puts $handle [json::write object {*}$fields]
  close $handle
  puts "HANDOFF wrote $::env(HANDOFF_OUTPUT)"
}

# Worst setup and hold slack of every input and output port but the clocks
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set records {}
  foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if { $name in $clock_ports } {
        continue
      }
      set flag [expr {$direction eq "input" ? "-from" : "-to"}]
      set slacks {}
      foreach side {max min} {
        set worst ""
        foreach path_end [find_timing_paths $flag $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [$path_end slack]
          if { $worst eq "" || $slack < $worst } {
            set worst $slack
          }
        }
        lappend slacks $side [expr {$worst eq "" ? "null" : [format %.4f [expr {$worst * 1e9}]]}]
      }
      lappend records [json::write object port [text $name] direction [text $direction] {*}$slacks]
    }
  }
  return [json::write array {*}$records]
}

# Earliest and latest arrival (ns) of a clock edge at a pin
proc edge_times {pin clock {edge rise}} {
  set vertex [lindex [$pin vertices] 0]
  set mark [dict get {rise ^ fall v} $edge]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {\m(\S+) (\^|v) \(clock (prop|ideal)\)} [$path tag] -> name direction]
           && $name eq $clock && $direction eq $mark } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { ![llength $times] } {
    error "no $clock $edge edge reaches [get_full_name $pin]"
  }
  set origin [[sta::find_clock $clock] time $edge]
  return [lmap time [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] {
    expr {($time - $origin) * 1e9}
  }]
}

proc export_step {} {
  # Netlists with and without supply pins, and the pins of the abstract
  read_db $::env(HANDOFF_DATABASE)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Leave out cells without a signal pin, such as fill
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if { !$signals } {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_POWER_NETLIST)

  # List each pin with its layer, its centre and the edge that it lies on
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set edge inside
        if { [$box xMin] <= [$die xMin] } {
          set edge west
        } elseif { [$box xMax] >= [$die xMax] } {
          set edge east
        } elseif { [$box yMin] <= [$die yMin] } {
          set edge south
        } elseif { [$box yMax] >= [$die yMax] } {
          set edge north
        }
        lappend pins [json::write object name [text [$bterm getName]] direction [text [$bterm getIoType]] \
          use [text [$bterm getSigType]] layer [text [[$box getTechLayer] getName]] edge [text $edge] \
          x [format %.3f [expr {$x / $units}]] y [format %.3f [expr {$y / $units}]] \
          width [format %.3f [expr {([$box xMax] - [$box xMin]) / double($units)}]] \
          height [format %.3f [expr {([$box yMax] - [$box yMin]) / double($units)}]]]
      }
    }
  }
  write_json [list removed [json::write array {*}[lmap name $physical { text $name }]] \
    width [format %.3f [expr {[$die dx] / double($units)}]] height [format %.3f [expr {[$die dy] / double($units)}]] \
    pins [json::write array {*}$pins]]
}

proc measure_step {} {
  # Mean clock arrivals and port slacks under the project's constraints
  foreach path $::env(HANDOFF_LIBERTY) {
    read_liberty $path
  }
  read_db $::env(HANDOFF_DATABASE)
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # Take the earliest and latest arrival of each clock at the register that
  # the constraints chose as its mean, which is what their port delays count from
  set arrivals {}
  foreach clock $::env(HANDOFF_CLOCKS) {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if { $at < 0 } {
      error "at_mean_arrival $clock gave no reference pin: $words"
    }
    set pin [lindex $words $at+1]
    lassign [edge_times $pin $clock] early late

    # Take off the source latency of a generated clock, which the timer adds
    # to any delay that names the clock without a reference pin
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    lassign {0.0 0.0} source_early source_late
    if { [get_property [get_clocks $clock] is_generated] } {
      lassign [edge_times $source $clock] source_early source_late
    }
    lappend arrivals $clock [json::write object pin [text [get_full_name $pin]] \
      early [format %.4f [expr {$early - $source_early}]] late [format %.4f [expr {$late - $source_late}]] \
      source_early [format %.4f $source_early] source_late [format %.4f $source_late] \
      mean [format %.4f [mean_clock_arrival $clock]]]
    puts "HANDOFF $clock at [get_full_name $pin]: early $early ns, late $late ns, source $source_early to $source_late ns"
  }

  # Mean arrival of every clock that reaches a register, for the record
  set means {}
  foreach clock [all_clocks] {
    if { ![catch { mean_clock_arrival [get_name $clock] } mean] && $mean != 0.0 } {
      lappend means [get_name $clock] [format %.4f $mean]
    }
  }
  write_json [list arrivals [json::write object {*}$arrivals] means [json::write object {*}$means] \
    forwarded [forwarded_edges] ports [port_slacks]]
}

# The clock created on a port
proc port_clock {port} {
  foreach clock [all_clocks] {
    if { $port in [lmap source [get_property $clock sources] { get_full_name $source }] } {
      return [get_name $clock]
    }
  }
  error "no clock is created on port $port"
}

# Edges of each clock forwarded on an output port, from the master clock's edge
proc forwarded_edges {} {
  set records {}
  foreach port $::env(HANDOFF_FORWARDED_PORTS) {
    set pin [sta::get_port_pin [get_ports $port]]
    set clock [port_clock $port]
    set times {}
    foreach edge {rise fall} {
      lassign [edge_times $pin $clock $edge] early late
      lappend times $edge [json::write array [format %.4f $early] [format %.4f $late]]
      puts "HANDOFF $clock $edge at port $port: early $early ns, late $late ns"
    }
    lappend records $port [json::write object clock [text $clock] \
      period [format %.4f [expr {[get_property [get_clocks $clock] period] * 1.0}]] {*}$times]
  }
  return [json::write object {*}$records]
}

proc forwarded_step {} {
  # Forwarded clock edges under the project's constraints, on the extraction
  # that the level's views were written from
  foreach path $::env(HANDOFF_LIBERTY) {
    read_liberty $path
  }
  read_db $::env(HANDOFF_DATABASE)
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  find_timing_paths -path_delay min_max -group_path_count 1
  set master [get_clocks [port_clock $::env(HANDOFF_MASTER)]]
  write_json [list master_period [format %.4f [get_property $master period]] forwarded [forwarded_edges]]
}

proc views_step {} {
  # The level's abstract and timing views beside the kit's
  read_lef $::env(HANDOFF_TECH_LEF)
  read_lef $::env(HANDOFF_CELL_LEF)
  puts "HANDOFF reading the level's views"
  read_lef $::env(HANDOFF_LEF)
  foreach {corner cells view} $::env(HANDOFF_VIEW_LIBERTY) {
    read_liberty $cells
    puts "HANDOFF reading the level's $corner Liberty"
    read_liberty $view
  }
  puts "HANDOFF views read"

  # Compare the abstract's pins with each Liberty cell's
  set master [[ord::get_db] findMaster $::env(HANDOFF_LEVEL)]
  if { $master eq "NULL" } {
    error "no macro $::env(HANDOFF_LEVEL) in $::env(HANDOFF_LEF)"
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set terms [lmap term [$master getMTerms] {
    json::write object name [text [$term getName]] direction [text [$term getIoType]] use [text [$term getSigType]]
  }]
  set cells {}
  foreach {corner cells_file view} $::env(HANDOFF_VIEW_LIBERTY) {
    set cell [get_lib_cells -quiet $::env(HANDOFF_LEVEL)_$corner/$::env(HANDOFF_LEVEL)]
    if { $cell eq "" } {
      error "no cell $::env(HANDOFF_LEVEL) in library $::env(HANDOFF_LEVEL)_$corner of $view"
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if { [$pin is_bus] } {
        continue
      }
      lappend pins [json::write object name [text [get_name $pin]] direction [text [get_property $pin direction]] \
        supply [expr {[$pin is_pwr_gnd] ? "true" : "false"}]]
    }
    lappend cells $corner [json::write array {*}$pins]
  }

  # Share of the outline that the abstract blocks on each layer
  set outline [expr {double([$master getWidth]) * [$master getHeight]}]
  set blocked [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if { ![dict exists $blocked $layer] } {
      dict set blocked $layer 0.0
    }
    dict set blocked $layer [expr {[dict get $blocked $layer] + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  set shares {}
  dict for {layer area} $blocked {
    lappend shares $layer [format %.3f [expr {$area / $outline}]]
  }
  write_json [list class [text [$master getType]] obstructions [json::write object {*}$shares] \
    width [format %.3f [expr {[$master getWidth] / double($units)}]] \
    height [format %.3f [expr {[$master getHeight] / double($units)}]] \
    terms [json::write array {*}$terms] liberty [json::write object {*}$cells]]
}

proc constraints_step {} {
  # The standalone constraints on the written netlist
  foreach path $::env(HANDOFF_LIBERTY) {
    read_liberty $path
  }
  foreach path $::env(HANDOFF_NETLISTS) {
    read_verilog $path
  }
  link_design $::env(HANDOFF_LEVEL)
  read_spef $::env(HANDOFF_SPEF)
  set ::sdc_corner $::env(HANDOFF_CORNER)
  puts "HANDOFF reading the constraints"
  foreach path $::env(HANDOFF_SDC) {
    read_sdc $path
  }
  puts "HANDOFF constraints read"
  write_json [list ports [port_slacks]]
}

proc arcs_step {} {
  # The level's Liberty view in a harness, as a chip-level timer links it
  foreach path $::env(HANDOFF_LIBERTY) {
    read_liberty $path
  }
  puts "HANDOFF reading the view"
  read_liberty $::env(HANDOFF_VIEW)
  puts "HANDOFF view read"
  read_verilog $::env(HANDOFF_NETLISTS)
  link_design $::env(HANDOFF_HARNESS)
  read_sdc $::env(HANDOFF_SDC)

  # List every arc of the block with its delays at the harness ports
  set edges {}
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
    set delays {}
    foreach side {min max} {
      foreach transition {rise fall} {
        lappend delays ${side}_$transition [format %.6f [get_property $edge delay_${side}_$transition]]
      }
    }
    lappend edges [json::write object name [text [get_property $edge full_name]] {*}$delays]
  }

  # Time each forwarded clock from its master pin, as integration creates it
  set forwarded {}
  foreach {port master divisor period} $::env(HANDOFF_FORWARDED) {
    if { ![llength [get_clocks -quiet $master]] } {
      create_clock -name $master -period $period [get_ports $master]
    }
    create_generated_clock -name $port -source [get_ports $master] -divide_by $divisor [get_pins u_block/$port]
    set_propagated_clock [all_clocks]
    find_timing_paths -path_delay min_max -group_path_count 1
    set times {}
    foreach edge {rise fall} {
      if { [catch { edge_times [get_pins u_block/$port] $port $edge } found] } {
        puts "HANDOFF $found"
        lappend times $edge [json::write array]
        continue
      }
      lassign $found early late
      lappend times $edge [json::write array [format %.4f $early] [format %.4f $late]]
      puts "HANDOFF $port $edge at u_block/$port: early $early ns, late $late ns"
    }
    lappend forwarded $port [json::write object {*}$times]
  }
  write_json [list edges [json::write array {*}$edges] forwarded [json::write object {*}$forwarded]]
}

# Run the step, and stop with an error status on any error
if { [catch { $::env(HANDOFF_STEP)_step } message] } {
  puts "Error: $message"
  exit 1
}
