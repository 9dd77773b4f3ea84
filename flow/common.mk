# Flow settings shared by both levels

export PLATFORM = ihp-sg13g2
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# The stock flow repairs one corner, so both are loaded from synthesis on.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS) $(PARTITION_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# The typical corner is loaded only for a partition's typical view
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS) $(PARTITION_TYP_LIBS)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(PARTITION_LEFS)
export ADDITIONAL_GDS = $(SRAM_GDS) $(PARTITION_GDS)

# Synthesis
# Map with ABC's area script, which maps for delay, and skip the generic ABC
# pass ahead of it so that the carry-lookahead adders reach the mapper. The
# buffers that ABC leaves are removed at the floorplan.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export PLACE_SITE = CoreSite
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export PIN_LAYER_NORTH_SOUTH = Metal2
export PIN_LAYER_EAST_WEST = Metal3

# Die plan
# The partition's outline follows from the die's aspect and the hub under the
# partitions. The hub is taller than its cells need at 53% (about 370 um),
# because its east-west buses need the tracks (runs/top_route_01.rst).
export DIE_ASPECT = 2.0
export PARTITION_SPACING = 40
export HUB_HEIGHT = 480
export DIE_MARGIN = 20

# Placement
# Chains are stitched once the cells have a location.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Fill
# Fill cells only, because the decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
