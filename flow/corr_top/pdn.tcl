# Top power grid

# Supply nets, memory and partition pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Free the clock muxes for a moment, since global_connect passes over cells
# that the floorplan holds untouched
set clock_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend clock_muxes $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $clock_muxes {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Metal1 rails in the hub drop to TopMetal1 straps. TopMetal2 straps run the
# whole width, over the partitions too, and are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, joined by the TopMetal2 straps above
define_pdn_grid -macro -name partition -cells corr_channel -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Incoherent memories
# Their VDD!, VDDARRAY! and VSS! pins run north to south on Metal4, and VDD!
# covers only the 39 um nearest the pin edge, so Metal5 straps cross them
# every 30 um, which puts at least one VDD strap on that band. At a pitch of
# 10 um the straps left global routing almost no horizontal track over the
# memories, which then walled off the lower hub for 1.1 mm.
define_pdn_grid -macro -name incoherent_memory -cells RM_IHPSG13_1P_512x32_c2_bm_bist \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid incoherent_memory -layer Metal5 -width 2.0 -spacing 3.0 -pitch 30.0 -offset 2.0
add_pdn_connect -grid incoherent_memory -layers {Metal4 Metal5}
add_pdn_connect -grid incoherent_memory -layers {Metal5 TopMetal1}
