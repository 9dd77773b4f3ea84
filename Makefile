# Duboisia-CORR build

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
# Every stage of the flow and of sign-off runs at this many threads, since
# the router's and the placer's results depend on it. The recorded figures
# come from this count; CI passes its own for the stages it runs.
NUM_CORES ?= 10
BUILD := $(CURDIR)/build/flow
VIEWS := $(BUILD)/views

# Yosys's ABC hangs under a long TMPDIR
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# The flow's vars target appends to an existing file, so a setting taken out
# of a configuration would stay; each recipe removes the files first.

# Each stage outside the flow's own adds a line with its time, thread count
# and commit when it finishes; the flow's stages log their times in logs/.
# Sign-off runs and the checks log the cores that they were given.
STAGE_LOG = $(BUILD)/stages.log
STAGE_THREADS = $(NUM_CORES)
LOG_STAGE = mkdir -p $(BUILD) && echo "$$(date -u '+%Y-%m-%d %H:%M:%S') $@ threads=$(STAGE_THREADS) commit=$$(git rev-parse --short HEAD)" >>$(STAGE_LOG)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES)

# One flow per level, each in its own work folder
CHANNEL_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/corr_channel/config.mk WORK_HOME=$(BUILD)/corr_channel
CHANNEL_RESULTS = $(BUILD)/corr_channel/results/ihp-sg13g2/corr_channel/base
CHANNEL_REPORTS = $(BUILD)/corr_channel/reports/ihp-sg13g2/corr_channel/base
CHANNEL_VARS = $(BUILD)/corr_channel/objects/ihp-sg13g2/corr_channel/base/vars.tcl
CHANNEL_FINAL = $(BUILD)/corr_channel/results/ihp-sg13g2/corr_channel/eco
CHANNEL_FINAL_VARS = $(BUILD)/corr_channel/objects/ihp-sg13g2/corr_channel/eco/vars.tcl
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/corr_top/config.mk WORK_HOME=$(BUILD)/corr_top PARTITION_VIEWS=$(VIEWS) \
  CTS_CLOCK_SOURCE_PINS='$(TOP_CLOCK_SOURCE_PINS)'
TOP_RESULTS = $(BUILD)/corr_top/results/ihp-sg13g2/corr_top/base
TOP_REPORTS = $(BUILD)/corr_top/reports/ihp-sg13g2/corr_top/base
TOP_VARS = $(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/base/vars.tcl
TOP_FINAL = $(BUILD)/corr_top/results/ihp-sg13g2/corr_top/eco
TOP_FINAL_VARS = $(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco/vars.tcl

.PHONY: help
help:
	@echo "Physical flow, built under build/flow:"
	@echo "  channel-synth, channel-floorplan, channel-place, channel-cts,"
	@echo "  channel-route, channel-gds, channel-eco, channel-views"
	@echo "  top-synth, top-floorplan, top-place, top-cts, top-route, top-gds, top-eco"
	@echo "  place                 both levels through placement"
	@echo "  ci                    every check that continuous integration runs"
	@echo "  ci-place              the channel through placement, with its checks"
	@echo "  check-floorplan       floorplan and scan targets of both placed levels"
	@echo "  test-check-floorplan  the target check on its failing case"
	@echo "  images                layout pictures in doc/images"
	@echo "  signoff               both levels to GDS, then sign-off and the project's checks"
	@echo "  handoff               views, layout and constraints of both levels in build/handoff"
	@echo "  checks                the project's own checks and reports on both final layouts"
	@echo "  release               the signoff chain, both levels' release runs, checks and hand-off"

# Channel partition
.PHONY: channel-synth channel-floorplan channel-place channel-checks channel-cts channel-route channel-gds channel-views
channel-synth:
	$(CHANNEL_FLOW) synth

channel-floorplan: channel-synth
	$(CHANNEL_FLOW) floorplan

channel-place: channel-floorplan
	$(CHANNEL_FLOW) place
	$(MAKE) --no-print-directory $(CHANNEL_REPORTS)/place_timing.json

$(CHANNEL_REPORTS)/place_timing.json: $(CHANNEL_RESULTS)/3_place.odb
	rm -f $(basename $(CHANNEL_VARS)).*
	$(CHANNEL_FLOW) vars
	FLOW_VARS=$(CHANNEL_VARS) $(OPENROAD) -log $(CHANNEL_REPORTS)/place_timing.log -exit flow/scripts/report_place.tcl

channel-checks:
	FLOW_VARS=$(CHANNEL_VARS) CHECK_STAGE=3_place $(OPENROAD) -exit flow/scripts/check_place.tcl

channel-cts: channel-place
	$(CHANNEL_FLOW) cts

# Global and detailed routing, antenna repair and fill cells
channel-route: channel-cts
	$(CHANNEL_FLOW) route

# Metal fill, extraction, the final report and the GDS
channel-gds: channel-route
	$(CHANNEL_FLOW) finish

# Closing ECO on the routed channel against its own extraction, scaled to the
# sign-off corners, then metal fill, the final report and the GDS of the result
# in the flow variant eco. The ECO reads 3% more capacitance at the slow
# corner than the flow's extraction gives, because sign-off's read one
# channel load at 300.8 fF where the ECO saw it under the 300 fF limit
# (runs/clean_01.rst).
ECO_CAP_MARGIN = 1.03
.PHONY: channel-eco
channel-eco: channel-gds
	$(MAKE) --no-print-directory $(CHANNEL_FINAL)/6_final.gds

$(CHANNEL_FINAL)/6_final.gds: $(CHANNEL_RESULTS)/6_final.odb
	rm -f $(basename $(CHANNEL_VARS)).*
	$(CHANNEL_FLOW) vars
	FLOW_VARS=$(CHANNEL_VARS) ECO_RESULTS_DIR=$(CHANNEL_FINAL) ECO_ROUNDS=3 ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_WORK_DIR=$(BUILD)/corr_channel/objects/ihp-sg13g2/corr_channel/eco \
	  $(OPENROAD) -log $(CHANNEL_REPORTS)/eco.log -exit flow/scripts/eco_route.tcl
	$(CHANNEL_FLOW) FLOW_VARIANT=eco do-finish
	$(CHANNEL_FLOW) FLOW_VARIANT=eco do-gds
	$(LOG_STAGE)

# Views of the channel for the top, one corner a session
channel-views: channel-eco
	$(MAKE) --no-print-directory $(VIEWS)/corr_channel.lef

$(VIEWS)/corr_channel.lef: $(CHANNEL_FINAL)/6_final.gds
	rm -f $(basename $(CHANNEL_FINAL_VARS)).*
	$(CHANNEL_FLOW) FLOW_VARIANT=eco vars
	for corner in slow typ fast; do \
	  FLOW_VARS=$(CHANNEL_FINAL_VARS) VIEW_SOURCE=6_final VIEW_CORNER=$$corner VIEWS=$(VIEWS) \
	    $(OPENROAD) -log $(CHANNEL_REPORTS)/views_$$corner.log -exit flow/scripts/write_views.tcl || exit 1; \
	done
	echo "$$(date -u '+%Y-%m-%d %H:%M UTC') corr_channel views from the eco variant's 6_final" >$(VIEWS)/READY
	$(LOG_STAGE)

# Top
# The top reads the channel's views as they stand, and builds them only when
# they are missing
.PHONY: top-synth top-floorplan top-place top-checks top-cts top-route top-gds
top-synth: | $(VIEWS)/corr_channel.lef
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	$(MAKE) --no-print-directory $(TOP_REPORTS)/place_timing.json

$(TOP_REPORTS)/place_timing.json: $(TOP_RESULTS)/3_place.odb
	rm -f $(basename $(TOP_VARS)).*
	$(TOP_FLOW) vars
	FLOW_VARS=$(TOP_VARS) $(OPENROAD) -log $(TOP_REPORTS)/place_timing.log -exit flow/scripts/report_place.tcl

top-checks:
	FLOW_VARS=$(TOP_VARS) CHECK_STAGE=3_place $(OPENROAD) -exit flow/scripts/check_place.tcl

top-cts: top-place
	$(TOP_FLOW) cts

# Antenna diodes at the partitions, global and detailed routing, fill cells
top-route: top-cts
	$(TOP_FLOW) route

# Metal fill, extraction, the final report and the GDS
top-gds: top-route
	$(TOP_FLOW) finish

# Closing ECO on the routed top, as on the channel, in the flow variant eco:
# repair rounds with the functional constraints, then hold repair with the
# shift constraints
TOP_ECO_ROUNDS ?= 2
TOP_ECO_SHIFT_ROUNDS ?= 2
# Antenna rounds after each reroute of the ECO, which the stage's antenna
# check judges after the shift pass
TOP_ECO_ANTENNA_ROUNDS ?= 3
# The shift clock and the scan input that chain stitching tied to its first
# flop meet logic without a port buffer; the ECO puts one behind each. Given
# here, since the flow's variable export cannot carry brackets into Tcl.
TOP_PORT_BUFFERS = scan_clk sg13g2_buf_8 scan_in[9] sg13g2_buf_4
# Both passes hold the nets from each clock divider to its clock mux while
# they repair hold, and fail on a delay cell there, since one there delays
# the whole divided tree (run clean_04). The functional pass's main rounds
# then bring the clk_smp registers of the channel ports to the partitions'
# registers by delay cells at the tree's root, within 0.3 ns at the slow
# corner, as the clock tree stage does for the whole tree.
TOP_CLOCK_SOURCE_PINS = u_clock_generator.u_smp_mux.u_cell/A0 u_clock_generator.u_half_mux.u_cell/A0
TOP_ALIGN_CLOCKS = clk_smp clk_smp_root_buffer u_channel_port*
TOP_ALIGN_WINDOW ?= 0.3
.PHONY: top-eco
top-eco: top-gds
	$(MAKE) --no-print-directory $(TOP_FINAL)/6_final.gds

# The functional pass keeps its result, so that the shift pass can be run
# again on its own. After each hold repair it takes the resizer's hold cells
# out of failing setup paths where their hold has room (run clean_04).
$(TOP_FINAL)/5_route_func.odb: $(TOP_RESULTS)/6_final.odb
	rm -f $(basename $(TOP_VARS)).*
	$(TOP_FLOW) vars
	FLOW_VARS=$(TOP_VARS) ECO_RESULTS_DIR=$(TOP_FINAL) ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_PORT_BUFFERS='$(TOP_PORT_BUFFERS)' ECO_ANTENNA_CHECK=0 ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS) ECO_HOLD_CELL_RECOVERY=1 \
	  ECO_CLOCK_SOURCE_PINS='$(TOP_CLOCK_SOURCE_PINS)' ECO_ALIGN_CLOCKS='$(TOP_ALIGN_CLOCKS)' ECO_ALIGN_WINDOW=$(TOP_ALIGN_WINDOW) \
	  ECO_WORK_DIR=$(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco \
	  $(OPENROAD) -log $(TOP_REPORTS)/eco.log -exit flow/scripts/eco_route.tcl
	cp $(TOP_FINAL)/5_route.odb $@
	$(LOG_STAGE)

# The shift pass repairs hold at the partitions' inputs against 0.12 ns of
# uncertainty, 0.07 ns over the clock's own. It times only the shift
# constraints, so a session with the functional ones first writes every
# endpoint within 3 ns of functional setup, and the pass keeps 0.2 ns of
# that slack, leaving at least 0.06 ns, just over the electrical repair's
# setup margin; another session checks its result against them. The pass
# leaves the slew and capacitance misses of its last reroute to a session
# that upsizes their drivers, or buffers those with no larger size, and
# fails on any miss left, as after the partition hold stage.
TOP_PARTITION_HOLD_UNCERTAINTY ?= 0.12
# It also holds the spread of the clk_smp tree under 0.66 ns at the slow
# corner, 0.04 ns inside the specification's 0.7, by putting a buffer in
# front of the early registers, since the slew buffers delayed the latest
# ones and the flat check read 0.714 ns (run clean_01)
TOP_SKEW_ROOTS = u_clock_generator.u_smp_mux.u_cell/X
TOP_SKEW_LIMIT ?= 0.66
TOP_SKEW_TARGET ?= 0.62
TOP_BUDGET_FILE = $(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco/func_budget.txt
$(TOP_FINAL)/5_route_shift.odb: $(TOP_FINAL)/5_route_func.odb
	FLOW_VARS=$(TOP_VARS) ECO_INPUT=$< ECO_SDC=$(TOP_FINAL)/5_route.sdc ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_BUDGET_RESERVE=3.0 ECO_BUDGET_FILE=$(TOP_BUDGET_FILE) ECO_WORK_DIR=$(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco \
	  $(OPENROAD) -log $(TOP_REPORTS)/eco_func_budget.log -exit flow/scripts/func_budget.tcl
	FLOW_VARS=$(TOP_VARS) ECO_RESULTS_DIR=$(TOP_FINAL) ECO_INPUT=$< ECO_ROUNDS=$(TOP_ECO_SHIFT_ROUNDS) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_BUDGET_FILE=$(TOP_BUDGET_FILE) ECO_BUDGET_MARGIN=0.2 ECO_BUDGET_FLOOR=0.06 \
	  ECO_MODE=shift ECO_SDC=$(CURDIR)/constraints/corr_top.shift.sdc ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS) \
	  ECO_PARTITION_HOLD_UNCERTAINTY=$(TOP_PARTITION_HOLD_UNCERTAINTY) ECO_PARTITION_CLOCK_PINS='u_channel*/clk_core' \
	  ECO_SKEW_ROOTS='$(TOP_SKEW_ROOTS)' ECO_SKEW_LIMIT=$(TOP_SKEW_LIMIT) ECO_SKEW_TARGET=$(TOP_SKEW_TARGET) ECO_SKEW_BUFFER=sg13g2_buf_2 \
	  ECO_CLOCK_SOURCE_PINS='$(TOP_CLOCK_SOURCE_PINS)' ECO_ELECTRICAL_AFTER=1 \
	  ECO_WORK_DIR=$(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco \
	  $(OPENROAD) -log $(TOP_REPORTS)/eco_shift.log -exit flow/scripts/eco_route.tcl
	FLOW_VARS=$(TOP_VARS) ECO_RESULTS_DIR=$(TOP_FINAL) ECO_INPUT=$(TOP_FINAL)/5_route.odb ECO_SDC=$(TOP_FINAL)/5_route.sdc \
	  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_WORK_DIR=$(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco \
	  $(OPENROAD) -log $(TOP_REPORTS)/eco_shift_electrical.log -exit flow/scripts/electrical_upsize.tcl
	FLOW_VARS=$(TOP_VARS) ECO_INPUT=$(TOP_FINAL)/5_route.odb ECO_SDC=$(TOP_FINAL)/5_route.sdc ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_WORK_DIR=$(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco \
	  $(OPENROAD) -log $(TOP_REPORTS)/eco_func_check.log -exit flow/scripts/check_func.tcl
	cp $(TOP_FINAL)/5_route.odb $@
	$(LOG_STAGE)

# Then a diode goes beside every gate that a partition output drives where
# the shift pass's hold cells brought in a gate without one
# (runs/antenna_01.rst), and the functional check runs again
$(TOP_FINAL)/5_route_antenna.odb: $(TOP_FINAL)/5_route_shift.odb
	rm -f $(basename $(TOP_VARS)).*
	$(TOP_FLOW) vars
	FLOW_VARS=$(TOP_VARS) ECO_RESULTS_DIR=$(TOP_FINAL) ECO_INPUT=$< ECO_SDC=$(TOP_FINAL)/5_route.sdc \
	  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_ANTENNA_HOLD_ROUNDS=3 ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS) \
	  ECO_WORK_DIR=$(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco \
	  $(OPENROAD) -log $(TOP_REPORTS)/eco_antenna.log -exit flow/scripts/partition_antennas.tcl
	FLOW_VARS=$(TOP_VARS) ECO_INPUT=$(TOP_FINAL)/5_route.odb ECO_SDC=$(TOP_FINAL)/5_route.sdc ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_WORK_DIR=$(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco \
	  $(OPENROAD) -log $(TOP_REPORTS)/eco_antenna_check.log -exit flow/scripts/check_func.tcl
	cp $(TOP_FINAL)/5_route.odb $@
	$(LOG_STAGE)

# Then a delay cell goes beside the driver of each partition input pin that a
# top register drives under 0.07 ns of shift hold, timed at the fast corner
# alone, as sign-off times it (runs/release_11.rst). A session with both
# corners then upsizes any driver that the reroute left over its slew or
# capacitance limit, and the functional check runs again
TOP_HOLD_MARGIN ?= 0.07
$(TOP_FINAL)/5_route_hold.odb: $(TOP_FINAL)/5_route_antenna.odb
	FLOW_VARS=$(TOP_VARS) ECO_RESULTS_DIR=$(TOP_FINAL) ECO_INPUT=$< ECO_SDC=$(CURDIR)/constraints/corr_top.shift.sdc \
	  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_CORNER=fast ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_HOLD_CELL=sg13g2_dlygate4sd1_1 \
	  ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS) \
	  ECO_WORK_DIR=$(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco \
	  $(OPENROAD) -log $(TOP_REPORTS)/eco_hold.log -exit flow/scripts/partition_hold.tcl
	FLOW_VARS=$(TOP_VARS) ECO_RESULTS_DIR=$(TOP_FINAL) ECO_INPUT=$(TOP_FINAL)/5_route.odb ECO_SDC=$(TOP_FINAL)/5_route.sdc \
	  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_WORK_DIR=$(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco \
	  $(OPENROAD) -log $(TOP_REPORTS)/eco_electrical.log -exit flow/scripts/electrical_upsize.tcl
	FLOW_VARS=$(TOP_VARS) ECO_INPUT=$(TOP_FINAL)/5_route.odb ECO_SDC=$(TOP_FINAL)/5_route.sdc ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_WORK_DIR=$(BUILD)/corr_top/objects/ihp-sg13g2/corr_top/eco \
	  $(OPENROAD) -log $(TOP_REPORTS)/eco_hold_check.log -exit flow/scripts/check_func.tcl
	cp $(TOP_FINAL)/5_route.odb $@
	$(LOG_STAGE)

$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/5_route_hold.odb
	$(TOP_FLOW) FLOW_VARIANT=eco do-finish
	$(TOP_FLOW) FLOW_VARIANT=eco do-gds
	$(LOG_STAGE)

.PHONY: place
place: channel-place top-place

# Sign-off
# Both levels are built to GDS first, the channel's views in between. Every
# check runs even after one has failed, and the target fails at the end.
HANDOFF := $(CURDIR)/build/handoff

.PHONY: signoff handoff handoff-files checks release
SIGNOFF_DIR := $(CURDIR)/build/signoff
SIGNOFF_JOBS ?= $(NUM_CORES)
CHECK_JOBS ?= $(NUM_CORES)

# Each level's sign-off run keeps its verdict and log beside its folder, so
# that the channel's can run while the top is still being built
.PHONY: signoff-channel signoff-top
signoff-channel: channel-views
	$(MAKE) --no-print-directory $(SIGNOFF_DIR)/corr_channel.status

signoff-top: signoff-channel top-eco
	$(MAKE) --no-print-directory $(SIGNOFF_DIR)/corr_top.status

$(SIGNOFF_DIR)/corr_channel.status: $(CHANNEL_FINAL)/6_final.gds $(VIEWS)/corr_channel.lef
$(SIGNOFF_DIR)/corr_top.status: $(TOP_FINAL)/6_final.gds $(SIGNOFF_DIR)/corr_channel.status
$(SIGNOFF_DIR)/%.status: private STAGE_THREADS = $(SIGNOFF_JOBS)
$(SIGNOFF_DIR)/%.status:
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record >$(SIGNOFF_DIR)/$*.log 2>&1; echo $$? >$@
	tail -n 40 $(SIGNOFF_DIR)/$*.log
	$(LOG_STAGE)

# The release bars, each level in a folder of its own, the top's levels check
# reading the channel's release
$(SIGNOFF_DIR)/corr_channel_release.status: $(CHANNEL_FINAL)/6_final.gds $(VIEWS)/corr_channel.lef
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/corr_channel.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/corr_channel_release \
	  >$(SIGNOFF_DIR)/corr_channel_release.log 2>&1; echo $$? >$@
	tail -n 40 $(SIGNOFF_DIR)/corr_channel_release.log
	$(LOG_STAGE)

$(SIGNOFF_DIR)/corr_top_release.status: $(TOP_FINAL)/6_final.gds $(SIGNOFF_DIR)/corr_channel_release.status
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/corr_top.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/corr_top_release \
	  -D channel_report=build/signoff/corr_channel_release/report.json >$(SIGNOFF_DIR)/corr_top_release.log 2>&1; echo $$? >$@
	tail -n 40 $(SIGNOFF_DIR)/corr_top_release.log
	$(LOG_STAGE)

signoff: signoff-top
	@status=0; \
	for level in corr_channel corr_top; do \
	  echo "signoff: $$level, exit status $$(cat $(SIGNOFF_DIR)/$$level.status)"; \
	  grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL)' $(SIGNOFF_DIR)/$$level.log || status=1; \
	  [ "$$(cat $(SIGNOFF_DIR)/$$level.status)" = 0 ] || status=1; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/$$level.log || { echo "signoff: $$level is not signed off"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(LOG_STAGE); \
	exit $$status

# The project's own checks and both integration reports, on the final
# databases of both levels
checks: private STAGE_THREADS = $(CHECK_JOBS)
checks:
	@status=0; \
	echo "checks: floorplan, utilization and scan targets"; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	echo "checks: reset check"; \
	python3 scripts/reset_check.py || status=1; \
	for level in corr_channel corr_top; do \
	  echo "checks: scan shift of $$level"; \
	  python3 scripts/scan_shift.py --level $$level || status=1; \
	done; \
	echo "checks: timing across the levels"; \
	python3 scripts/timing_checks.py --jobs $(CHECK_JOBS) || status=1; \
	echo "checks: crossing and alignment reports"; \
	python3 scripts/crossing_report.py $(REPORT_INPUTS) || status=1; \
	python3 scripts/alignment_report.py $(REPORT_INPUTS) || status=1; \
	echo "checks: antenna ratios under the strict deck"; \
	python3 scripts/antenna_check.py --threads $(CHECK_JOBS) || status=1; \
	$(LOG_STAGE); \
	exit $$status

# Release
# The whole chain from a clean checkout. The channel's sign-off and release
# runs go beside the top's flow, and the top's sign-off, release run and the
# project's checks beside each other, then the hand-off. The flow's stages
# keep NUM_CORES threads, so that their results repeat; each sign-off run and
# the checks beside them take RELEASE_JOBS cores, within the machine's 15.
# The target fails unless every run says SIGNOFF PASS and every check passes,
# though every stage runs to its end first.
RELEASE_RUN ?= release_11
RELEASE_JOBS ?= 4
RELEASE_LOG = $(SIGNOFF_DIR)/release.log
release:
	mkdir -p $(SIGNOFF_DIR)
	echo "$$(date -u '+%Y-%m-%d %H:%M:%S') release: start at $$(git rev-parse --short HEAD)" >>$(RELEASE_LOG)
	$(MAKE) --no-print-directory channel-views
	@echo "$$(date -u '+%Y-%m-%d %H:%M:%S') release: channel views done" >>$(RELEASE_LOG)
	@{ $(MAKE) --no-print-directory SIGNOFF_JOBS=$(RELEASE_JOBS) $(SIGNOFF_DIR)/corr_channel.status; \
	   $(MAKE) --no-print-directory SIGNOFF_JOBS=$(RELEASE_JOBS) $(SIGNOFF_DIR)/corr_channel_release.status; \
	   echo "$$(date -u '+%Y-%m-%d %H:%M:%S') release: channel sign-off and release runs done" >>$(RELEASE_LOG); \
	 } >$(SIGNOFF_DIR)/release_channel.out 2>&1 & channel=$$!; \
	$(MAKE) --no-print-directory top-eco; top=$$?; \
	wait $$channel; \
	echo "$$(date -u '+%Y-%m-%d %H:%M:%S') release: top flow done, exit status $$top" >>$(RELEASE_LOG); \
	[ $$top = 0 ] || exit 1
	@$(MAKE) --no-print-directory SIGNOFF_JOBS=$(RELEASE_JOBS) $(SIGNOFF_DIR)/corr_top.status \
	   >$(SIGNOFF_DIR)/release_top.out 2>&1 & signoff=$$!; \
	 $(MAKE) --no-print-directory SIGNOFF_JOBS=$(RELEASE_JOBS) $(SIGNOFF_DIR)/corr_top_release.status \
	   >$(SIGNOFF_DIR)/release_top_release.out 2>&1 & release=$$!; \
	 { $(MAKE) --no-print-directory CHECK_JOBS=$(RELEASE_JOBS) REPORT_JOBS=$(RELEASE_JOBS) checks; \
	   echo $$? >$(SIGNOFF_DIR)/checks.status; \
	   echo "$$(date -u '+%Y-%m-%d %H:%M:%S') release: checks done" >>$(RELEASE_LOG); \
	   $(MAKE) --no-print-directory CHANNEL_RUN=$(RELEASE_RUN) TOP_RUN=$(RELEASE_RUN) REPORT_JOBS=$(RELEASE_JOBS) handoff-files; \
	   echo $$? >$(SIGNOFF_DIR)/handoff.status; \
	   echo "$$(date -u '+%Y-%m-%d %H:%M:%S') release: hand-off done" >>$(RELEASE_LOG); \
	 } >$(SIGNOFF_DIR)/release_checks.out 2>&1 & checks=$$!; \
	 wait $$signoff $$release $$checks; \
	 echo "$$(date -u '+%Y-%m-%d %H:%M:%S') release: sign-off runs done" >>$(RELEASE_LOG)
	@status=0; \
	for run in corr_channel corr_channel_release corr_top corr_top_release; do \
	  verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$$run.log 2>/dev/null | tail -n 1); \
	  echo "release: $$run: $${verdict:-no verdict}" | tee -a $(RELEASE_LOG); \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	for step in checks handoff; do \
	  echo "release: $$step, exit status $$(cat $(SIGNOFF_DIR)/$$step.status 2>/dev/null || echo none)" | tee -a $(RELEASE_LOG); \
	  [ "$$(cat $(SIGNOFF_DIR)/$$step.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	tail -n 60 $(SIGNOFF_DIR)/release_checks.out; \
	exit $$status

# Integration reports on the final databases of both levels
REPORTS := $(CURDIR)/build/reports
# One session per corner, each single-threaded, a top session about 3 GB
REPORT_JOBS ?= 4
REPORT_INPUTS = --channel $(CHANNEL_FINAL) --top $(TOP_FINAL) --jobs $(REPORT_JOBS)

.PHONY: reports crossing-report alignment-report test-reports
reports: crossing-report alignment-report

crossing-report:
	python3 scripts/crossing_report.py $(REPORT_INPUTS)

alignment-report:
	python3 scripts/alignment_report.py $(REPORT_INPUTS)

# Each report and the hand-off check must fail on its bad case, and for that
# case's reason
test-reports:
	@mkdir -p $(REPORTS)
	@if python3 scripts/crossing_report.py $(REPORT_INPUTS) --corners slow \
	    --extra-sdc tests/cases/reports/crossing_false_path.sdc --work $(REPORTS)/crossing_bad \
	    --output $(REPORTS)/crossing_bad_report.txt >$(REPORTS)/crossing_bad.log 2>&1; then \
	  echo "crossing_report passed a false path from clk_half to clk_core"; exit 1; \
	elif grep -q "covers clk_half to clk_core" $(REPORTS)/crossing_bad.log; then \
	  echo "crossing_report rejected the false path, as it must"; \
	else echo "crossing_report failed for another reason, see $(REPORTS)/crossing_bad.log"; exit 1; fi
	@if python3 scripts/alignment_report.py $(REPORT_INPUTS) \
	    --extra-sdc tests/cases/reports/alignment_slow_mux.sdc --work $(REPORTS)/alignment_bad \
	    --output $(REPORTS)/alignment_bad_report.txt >$(REPORTS)/alignment_bad.log 2>&1; then \
	  echo "alignment_report passed a clk_half edge 1.2 ns late"; exit 1; \
	elif grep -q "^clk_half .*FAIL" $(REPORTS)/alignment_bad.log; then \
	  echo "alignment_report rejected the late clk_half edge, as it must"; \
	else echo "alignment_report failed for another reason, see $(REPORTS)/alignment_bad.log"; exit 1; fi
	@if python3 scripts/handoff_views.py --level corr_channel --check-only --results $(CHANNEL_FINAL) \
	    --views $(HANDOFF)/corr_channel --out $(HANDOFF)/corr_channel \
	    --extra-sdc tests/cases/reports/handoff_unmatched.sdc >$(REPORTS)/handoff_bad.log 2>&1; then \
	  echo "handoff_views passed a constraint on a pin that the netlist does not hold"; exit 1; \
	elif grep -q "u_no_such_register/D' not found" $(REPORTS)/handoff_bad.log; then \
	  echo "handoff_views rejected the unmatched pin, as it must"; \
	else echo "handoff_views failed for another reason, see $(REPORTS)/handoff_bad.log"; exit 1; fi
	@rm -rf $(REPORTS)/handoff_written $(REPORTS)/handoff_written_work
	@mkdir -p $(REPORTS)/handoff_written
	@cp -r $(CURDIR)/build/handoff_work/corr_top $(REPORTS)/handoff_written_work
	@for file in $(HANDOFF)/corr_top/*; do ln -s $$file $(REPORTS)/handoff_written/; done
	@rm $(REPORTS)/handoff_written/*.lib
	@cp $(REPORTS)/handoff_written_work/views/*.lib $(REPORTS)/handoff_written/
	@if python3 scripts/handoff_views.py --level corr_top --check-only --corners slow --results $(TOP_FINAL) \
	    --partition-views $(VIEWS) --views $(REPORTS)/handoff_written --out $(REPORTS)/handoff_written \
	    --work $(REPORTS)/handoff_written_work >$(REPORTS)/handoff_written.log 2>&1; then \
	  echo "handoff_views passed the top's Liberty views as written"; exit 1; \
	elif grep -q "timing group from output port" $(REPORTS)/handoff_written.log; then \
	  echo "handoff_views rejected the views as written, as it must"; \
	else echo "handoff_views failed for another reason, see $(REPORTS)/handoff_written.log"; exit 1; fi

# Views, layout and constraints of both levels for integration, checked as
# integration reads them. The runs that built the databases are named in the
# standalone constraints.
CHANNEL_RUN ?= clean_02
TOP_RUN ?= clean_02b
handoff: channel-views top-eco
	$(MAKE) --no-print-directory handoff-files

handoff-files:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/corr_channel $(HANDOFF)/corr_top
	cp $(CHANNEL_FINAL)/6_final.gds $(HANDOFF)/corr_channel/corr_channel.gds
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/corr_top/corr_top.gds
	rm -f $(basename $(CHANNEL_FINAL_VARS)).* $(basename $(TOP_FINAL_VARS)).*
	$(CHANNEL_FLOW) FLOW_VARIANT=eco vars
	$(TOP_FLOW) FLOW_VARIANT=eco vars
	for corner in slow typ fast; do \
	  FLOW_VARS=$(CHANNEL_FINAL_VARS) VIEW_SOURCE=6_final VIEW_CORNER=$$corner VIEWS=$(HANDOFF)/corr_channel VIEW_SCALE_CAP=1 \
	    $(OPENROAD) -log $(CHANNEL_REPORTS)/handoff_views_$$corner.log -exit flow/scripts/write_views.tcl || exit 1; \
	  FLOW_VARS=$(TOP_FINAL_VARS) VIEW_SOURCE=6_final VIEW_CORNER=$$corner VIEWS=$(HANDOFF)/corr_top VIEW_SCALE_CAP=1 \
	    $(OPENROAD) -log $(TOP_REPORTS)/views_$$corner.log -exit flow/scripts/write_views.tcl || exit 1; \
	done
	@status=0; \
	python3 scripts/handoff_views.py --level corr_channel --results $(CHANNEL_FINAL) --views $(HANDOFF)/corr_channel \
	  --out $(HANDOFF)/corr_channel --run $(CHANNEL_RUN) --jobs $(REPORT_JOBS) || status=1; \
	python3 scripts/handoff_views.py --level corr_top --results $(TOP_FINAL) --views $(HANDOFF)/corr_top \
	  --partition-views $(VIEWS) --out $(HANDOFF)/corr_top --run $(TOP_RUN) --jobs $(REPORT_JOBS) || status=1; \
	exit $$status

# Continuous integration
# Other checks join ci as prerequisites of their own.
.PHONY: ci ci-place
ci:
	bash scripts/ci.sh

# The channel through placement, then its checks
# Views of the placed channel stand in for the routed ones, so that CI can
# synthesize the top without routing the channel.
CI_VIEWS = $(BUILD)/views_placed

.PHONY: ci-views ci-top-synth
ci-views: channel-place
	rm -f $(basename $(CHANNEL_VARS)).*
	$(CHANNEL_FLOW) vars
	for corner in slow typ fast; do \
	  FLOW_VARS=$(CHANNEL_VARS) VIEW_SOURCE=3_place VIEW_CORNER=$$corner VIEWS=$(CI_VIEWS) \
	    $(OPENROAD) -exit flow/scripts/write_views.tcl || exit 1; \
	done

ci-top-synth: ci-views
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/corr_top/config.mk WORK_HOME=$(BUILD)/corr_top PARTITION_VIEWS=$(CI_VIEWS) synth

ci-place: channel-place
	$(MAKE) --no-print-directory channel-checks
	$(MAKE) --no-print-directory check-floorplan-channel

# The memory antenna diodes on the placed channel, and their check and repair
# on a bad case made from it
.PHONY: test-memory-diodes
test-memory-diodes:
	PLACED_DB=$(CHANNEL_RESULTS)/3_place.odb FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	  MACRO_HALO=$$(sed -n 's/^export MACRO_HALO = //p' flow/corr_channel/config.mk) \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/checks/memory_diodes_case.tcl

# Floorplan and scan targets
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py --

.PHONY: check-floorplan check-floorplan-channel check-floorplan-top test-check-floorplan
check-floorplan: check-floorplan-channel check-floorplan-top

check-floorplan-channel:
	$(CHECK_FLOORPLAN) --config flow/corr_channel/config.mk --results $(CHANNEL_RESULTS)

check-floorplan-top:
	$(CHECK_FLOORPLAN) --config flow/corr_top/config.mk --results $(TOP_RESULTS)

# The check must fail on this placed DEF, which breaks every target once
test-check-floorplan:
	@if $(CHECK_FLOORPLAN) --config tests/cases/floorplan_bad/config.mk \
	    --def tests/cases/floorplan_bad/corr_channel.def; then \
	  echo "check_floorplan passed a layout that breaks its targets"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad layout, as it must"; \
	fi

# Antenna ratios of both final layouts under the kit's deck made strict
# about the layer at which a diffusion joins a gate's net. The deck runs on
# one core whatever the thread count (24 minutes on the top).
.PHONY: antenna-check test-antenna-check
antenna-check:
	python3 scripts/antenna_check.py --threads $(CHECK_JOBS)

# The check must fail on a gate whose plate no diffusion joins, and on one
# whose output diffusion joins only through Metal3, which the kit's own deck
# passes, and pass a small plate
ANTENNA_CASES = $(CURDIR)/build/checks/antenna_cases
test-antenna-check:
	@mkdir -p $(ANTENNA_CASES)
	@klayout -b -r tests/cases/checks/antenna_case.py -rd folder=$(ANTENNA_CASES) >$(ANTENNA_CASES)/cases.log 2>&1 || \
	  { echo "antenna cases not written, see $(ANTENNA_CASES)/cases.log"; exit 1; }
	@for case in bad late; do \
	  if python3 scripts/antenna_check.py --gds $(ANTENNA_CASES)/antenna_$$case.gds --topcell antenna_case \
	      --work $(ANTENNA_CASES)/work >$(ANTENNA_CASES)/$$case.log 2>&1; then \
	    echo "antenna_check passed the $$case case"; exit 1; \
	  elif grep -q "over the tolerance  FAIL" $(ANTENNA_CASES)/$$case.log; then \
	    echo "antenna_check rejected the $$case case, as it must"; \
	  else echo "antenna_check failed the $$case case for another reason, see $(ANTENNA_CASES)/$$case.log"; exit 1; fi; \
	done
	@if python3 scripts/antenna_check.py --gds $(ANTENNA_CASES)/antenna_good.gds --topcell antenna_case \
	    --work $(ANTENNA_CASES)/work >$(ANTENNA_CASES)/good.log 2>&1; then \
	  echo "antenna_check passed the good case, as it must"; \
	else echo "antenna_check failed the good case, see $(ANTENNA_CASES)/good.log"; exit 1; fi

# Layout pictures: each level placed, and the routed channel from the flow's final report
.PHONY: images
images:
	mkdir -p doc/images
	FLOW_VARS=$(CHANNEL_VARS) IMAGE_SOURCE=3_place IMAGE_FILE=$(BUILD)/corr_channel_place.png IMAGE_WIDTH=700 \
	  $(OPENROAD) -exit flow/scripts/save_image.tcl
	magick $(BUILD)/corr_channel_place.png -resize 560x -colors 12 -strip PNG8:doc/images/corr_channel_place.png
	magick $(BUILD)/corr_channel/reports/ihp-sg13g2/corr_channel/eco/final_routing.webp.png \
	  -resize 420x -colors 16 -strip PNG8:doc/images/corr_channel_route.png
	FLOW_VARS=$(TOP_VARS) IMAGE_SOURCE=3_place IMAGE_FILE=$(BUILD)/corr_top_place.png IMAGE_WIDTH=1400 \
	  $(OPENROAD) -exit flow/scripts/save_image.tcl
	magick $(BUILD)/corr_top_place.png -resize 1000x -colors 12 -strip PNG8:doc/images/corr_top_place.png
	magick $(BUILD)/corr_top/reports/ihp-sg13g2/corr_top/eco/final_routing.webp.png -resize 1000x -colors 16 -strip PNG8:doc/images/corr_top_route.png
