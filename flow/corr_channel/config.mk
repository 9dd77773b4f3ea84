# Channel partition

export DESIGN_NAME = corr_channel
export DESIGN_NICKNAME = corr_channel

SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export LEVEL_DIR = $(PROJECT_DIR)/flow/corr_channel

# Sources
CHANNEL_RTL ?= $(PROJECT_DIR)/rtl/common/corr_pkg.sv \
               $(filter-out %/corr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
               $(sort $(wildcard $(PROJECT_DIR)/rtl/channel/*.sv))
export VERILOG_FILES = $(CHANNEL_RTL)
CHANNEL_SDC ?= $(PROJECT_DIR)/constraints/corr_channel.func.sdc
export SDC_FILE = $(CHANNEL_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 7142.8

# Floorplan
# Cells and macros over the core at the floorplan, scan flops counted
export CORE_UTILIZATION_TARGET = 0.53
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PIN_ORDER = $(LEVEL_DIR)/pin_order.txt
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60

# The functional constraints hold scan_en at 0, which leaves its 6,600 loads
# unbuffered, so the fanout repair sees the net free
export PRE_RESIZE_TCL = $(LEVEL_DIR)/scan_free.sdc

# Scan
export SCAN_CHAINS = 2
export SCAN_CLOCK_MIXING = no_mix

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaves take at most
# 8 sinks and the trunk from the south-edge pin is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# The memories join the register tree after it is built, at level 5 of its 7
export PRE_CTS_TCL = $(LEVEL_DIR)/memory_clock_split.tcl
export MEMORY_CLOCK_LEVEL = 5

# Timing repair waits for the constraints to be read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/memory_clock_join.tcl
export FLOW_SDC_FILES = $(CHANNEL_SDC) $(LEVEL_DIR)/scan_free.sdc
export HOLD_SLACK_MARGIN = 0.03

# Global route
# The routing layers, then antenna diodes at the memories
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/memory_diodes.tcl
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# Antennas
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/repair_antennas.tcl
export ANTENNA_REPAIR_ITERATIONS = 2
export ANTENNA_RATIO_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Detailed route
# Slew, capacitance, setup and hold are repaired once more on the extracted
# wires, with their capacitance scaled as sign-off scales the nominal rules
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/repair_route.tcl
export ROUTE_CAP_SCALE_SLOW = 1.12
export ROUTE_CAP_SCALE_FAST = 0.88
export ROUTE_SETUP_MARGIN = 0.05
export ROUTE_HOLD_MARGIN = 0.03
