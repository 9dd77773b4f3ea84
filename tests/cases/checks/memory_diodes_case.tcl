# The memory diodes on the placed channel, and their check and repair on a
# bad case made from it
#
# place_memory_diodes must leave no memory input bare; bare_memory_inputs
# must name the one input whose diode is then moved to a net of its own, as a
# repair that buffers the input leaves it; and move_memory_diodes must put
# that diode back on the pin's net.

read_db $::env(PLACED_DB)
source $::env(FLOW_SCRIPTS)/memory_diodes.tcl
set block [ord::get_db_block]

place_memory_diodes
detailed_placement
set bare [bare_memory_inputs]
if { [llength $bare] > 0 } {
  puts "FAIL: memory inputs without a diode after placing them: $bare"
  exit 1
}
puts "place_memory_diodes left no memory input bare"

# The bad case: one input's diode on a net of its own
set pin [[$block findInst u_code.u_code_memory.u_macro] findITerm {A_DIN[21]}]
set diode ""
foreach iterm [[$pin getNet] getITerms] {
  if { [string match memory_antenna_* [[$iterm getInst] getName]] } {
    set diode $iterm
  }
}
if { $diode eq "" } {
  puts "FAIL: no memory diode on the net of u_code.u_code_memory.u_macro/A_DIN\[21\]"
  exit 1
}
$diode disconnect
$diode connect [odb::dbNet_create $block stray_diode_net]
set bare [bare_memory_inputs]
if { $bare ne [list "u_code.u_code_memory.u_macro/A_DIN\[21\]"] } {
  puts "FAIL: bare_memory_inputs read {$bare} on the bad case"
  exit 1
}
puts "bare_memory_inputs named $bare on the bad case, as it must"

set moved [move_memory_diodes]
set bare [bare_memory_inputs]
if { $moved != 1 || [llength $bare] > 0 || [[$diode getNet] getName] ne [[$pin getNet] getName] } {
  puts "FAIL: move_memory_diodes moved $moved diodes and left {$bare} bare"
  exit 1
}
puts "move_memory_diodes put the diode back on the pin's net"
