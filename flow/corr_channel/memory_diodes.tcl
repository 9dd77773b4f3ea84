# Channel routing preparation: the global routing layers, then an antenna
# diode beside each memory input and each gate that a memory output drives
# (memory_diodes.tcl)

source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/memory_diodes.tcl

place_memory_diodes
global_connect
detailed_placement
check_placement -verbose
