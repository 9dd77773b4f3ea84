# Block top

export DESIGN_NAME = corr_top
export DESIGN_NICKNAME = corr_top

SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export LEVEL_DIR = $(PROJECT_DIR)/flow/corr_top

# Partition views
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/views
PARTITION_LEFS = $(PARTITION_VIEWS)/corr_channel.lef
PARTITION_SLOW_LIBS = $(PARTITION_VIEWS)/corr_channel_slow.lib
PARTITION_FAST_LIBS = $(PARTITION_VIEWS)/corr_channel_fast.lib
PARTITION_TYP_LIBS = $(PARTITION_VIEWS)/corr_channel_typ.lib

# Partition layout, once the channel is routed. Until then the top's GDS
# holds the partitions as empty cells.
PARTITION_GDS = $(wildcard $(PROJECT_DIR)/build/flow/corr_channel/results/ihp-sg13g2/corr_channel/eco/6_final.gds)
ifeq ($(PARTITION_GDS),)
export GDS_ALLOW_EMPTY = corr_channel
endif

# Sources
TOP_RTL ?= $(PROJECT_DIR)/rtl/common/corr_pkg.sv \
           $(filter-out %/corr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL)
TOP_SDC ?= $(PROJECT_DIR)/constraints/corr_top.func.sdc
export SDC_FILE = $(TOP_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 7142.8

# Synthesis
# Map the loop engine's 18 x 18 multiplier with Booth encoding, since the
# default array took 48 cells from operand to product (runs/top_place_01.rst)
export SYNTH_ARGS = -noabc -booth

# Floorplan
# The hub's own cells and memories over the hub, which sets HUB_HEIGHT
export CORE_UTILIZATION_TARGET = 0.53
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
# Leave rows in the middle channel between partitions for the repeaters of
# the fabric streams, which run down it, and none in the outer two
# (top_cut_rows.tcl). Neither the partitions nor the memories have pins on
# their sides.
export MACRO_HALO_X = 4.8
export TAPCELL_TCL = $(FLOW_SCRIPTS)/top_cut_rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PIN_ORDER = $(LEVEL_DIR)/pin_order.txt
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
# Only the clock generator, the reset synchronizers and the ADC capture are
# fenced, at the SW corner (macros.tcl). Fences around the loop engine and
# the FIFOs made their cells pile up against the fence edges, whose columns
# overflowed global routing by 16,955 gcells (runs/top_route_02.rst).
# Without them, timing-driven placement no longer stops (RSZ-2008), and the
# probe reads 46 gcells (runs/top_place_06.rst). A density of 0.5 spread hub
# cells into the channels between the partitions, whose mouths then
# overflowed global routing (runs/top_place_05.rst).
export PLACE_DENSITY = 0.60
export TOP_FENCES ?= clocks_and_capture
export FABRIC_FENCE_DENSITY ?= 0.35
export GPL_TIMING_DRIVEN = 1
# Skip the detailed placement optimizer, which moved 17 cells of the SW corner
# region out of it (DPL-0008)
export ENABLE_DPO = 0
# Let legalization move a cell up to 600 um, so that repair buffers and
# registers left inside the loop engine's region can leave it (DPL-0036)
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 400}
# Buffer the test nets, which the functional constraints hold constant
export PRE_RESIZE_TCL = $(LEVEL_DIR)/test_free.tcl
# Setup repair, after which the new cells inside a fence join it
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/top_repair_place.tcl

# Scan
# Chains 8 and 9 run through the top's own flops, with each clock domain in
# one run, and end on the RTL's own scan ports
export SCAN_CHAINS = 2
export SCAN_FIRST_CHAIN = 8
export SCAN_CLOCK_MIXING = clock_mix
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaves take at most
# 8 sinks. The tree is sized for Metal5 (top_pre_cts.tcl), on which buffers
# every 300 um took clk_half from 22 to 12 levels and its registers from
# 4.5 to 2.0 ns behind the root mux (runs/top_cts_01.rst).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
# The clk_core and clk_half trunks are built by hand (top_pre_cts.tcl) from
# sg13g2_buf_16 about 700 um apart on wide Metal5
export CLOCK_TRUNK_SPACING = 700
# Leave out dummy loads, one of which could not be legalized beside the
# partitions (DPL-0036). Placed partition views carry no tree, and their clock
# pin's latency is that of one unbuffered net (tens of ns), so the tree
# builder leaves it out until views with a tree are in.
export PARTITION_TREE = $(if $(wildcard $(PARTITION_VIEWS)/READY),1,0)
CTS_INSERTION = $(if $(wildcard $(PARTITION_VIEWS)/READY),,-no_insertion_delay)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -dont_use_dummy_load $(CTS_INSERTION)

# Timing repair waits for the constraints to be read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export FLOW_SDC_FILES = $(TOP_SDC) $(LEVEL_DIR)/scan_free.sdc
export HOLD_SLACK_MARGIN = 0.03

# Global route
# Placement's routing estimate holds back part of each layer, Metal3 less
# than in the channel since the hub is filled to under 40%. Global routing
# itself gets the whole of Metal3 and Metal5, the hub's horizontal layers,
# because the hub's east-west traffic overflowed them with a reserve
# (runs/top_route_02.rst). Diodes go beside the partitions' and the memories'
# pins first.
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_pre_route.tcl
export GLOBAL_ROUTE_ADJUSTMENTS = Metal2 0.5 Metal3 0.0 Metal4 0.15 Metal5 0.0
# Skip the flow's repair at global route, which is slow at this size, since
# the routed repair follows (repair_route.tcl)
export SKIP_INCREMENTAL_REPAIR = 1

# Antennas
# Repair is bounded at global route, where the flow's own loop can run for an
# hour at this size. After detailed routing each round of repair reruns the
# router for 20 minutes or more, so the top takes one round, and the antenna
# check at sign-off judges what is left.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/repair_antennas.tcl
export ANTENNA_REPAIR_ITERATIONS = 2
export ANTENNA_RATIO_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# The route stage takes no antenna round after detailed routing: the router's
# rerun after repair_antennas stopped in a guide-tile iteration there as in
# the ECO (runs/top_route_07.rst). The ECO's functional pass repairs them
# with its own diodes.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Closing ECO
# Slew, capacitance, setup and hold are repaired on the extracted wires by the
# ECO stage (make top-eco), which also renames the nets that the flow's own
# scripts named after their driver. The route stage's own repair is left out
# at the top to save its extraction and reroute.
export ROUTE_CAP_SCALE_SLOW = 1.12
export ROUTE_CAP_SCALE_FAST = 0.88
export ROUTE_SETUP_MARGIN = 0.05
export ROUTE_HOLD_MARGIN = 0.03
# A failing setup stage that cannot grow gets a buffer beside it, and an
# endpoint that hold repair leaves (a data pin fed from a clock net) gets a
# delay cell, since the top's hub paths cross the die (runs/top_route_05.rst)
export ROUTE_SETUP_BUFFER = 1
export ROUTE_HOLD_DELAY_CELLS = 1
# Register clock pins whose slew at the slow corner is over this get a buffer
# beside them in the ECO's shift pass: 0.16 ns at slow is about 130 ps at the
# typical corner, where sign-off allows 150 ps
export ROUTE_CLOCK_SLEW_LIMIT = 0.16
# Each ECO round routes the clock trunks anew, since the detailed router's
# repair around them cut three trunks in the first functional pass
export ROUTE_REROUTE_NDR = 1
# The ECO places and legalizes its own antenna diodes and routes what they
# touch, since the router's rerun after repair_antennas stopped for good in
# the shift pass (runs/top_route_07.rst)
export ROUTE_ANTENNA_DIODES = 1
# A memory input whose slew misses gets a buffer beside it (runs/clean_01.rst)
export ROUTE_MACRO_INPUT_BUFFER = 1
