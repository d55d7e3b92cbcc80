# ======================================================================
# Makefile
# Kokanee-XBC build from RTL to sign-off
# ======================================================================

# Variables for the stage scripts and the command line
#   BUILD         build folder (build)
#   THREADS       threads per tool (4)
#   LEVEL         xbc_lane or xbc_top, passed to the layout scripts
#   BUILD_DIR     $(BUILD)/LEVEL, passed to the layout scripts
#   XBC_MODE      func_w, func_n or scan_shift, read by the SDC
#   LANE_NETLIST  TOP_NETLIST       synthesized netlists
#   LANE_SDC      TOP_SDC           constraints of each level
# Tool commands and kit views are set in tools/tools.mk.

include tools/tools.mk

# The kit and flow folders reach every script that a recipe starts, also
# where the caller's environment does not set them
export PDK_ROOT FLOW_HOME

BUILD           ?= build
export XBC_MODE ?= func_w

.DELETE_ON_ERROR:
.PHONY: ci-function ci-lane-function check-flow-lane check-flow-top check-floorplan-lane \
        check-floorplan-top mode-switch clock-mux loop-length lane-smoke four-state review-cases delay-line gating-mutants \
        timed-sim
.PHONY: all synth-lane synth-top equiv-lane early-lane early-top \
        check-design validate bench floorplan-lane place-lane \
        cts-lane route-lane eco-lane finish-lane views-lane signoff-lane \
        floorplan-top place-top cts-top route-top eco-top finish-top signoff-top \
        clean FORCE

all: synth-lane synth-top

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# The design files list the RTL of each level in compile order
design_files     = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_FILES      := $(call design_files,designs/xbc_lane.json)
TOP_FILES       := $(call design_files,designs/xbc_top.json)

# Units kept as modules while they are built. The clock mux is built flat,
# since the constraints name its cells by their flattened names.
LANE_UNITS      := xbc_lane_*
TOP_UNITS       := xbc_top_resets xbc_top_slot_counter xbc_top_input_capture \
                   xbc_top_beam_align xbc_top_beam_mux xbc_top_crossbar_slice xbc_top_context_table \
                   xbc_top_counter xbc_top_registers xbc_top_crossing_core \
                   xbc_top_register_port xbc_top_output_bank
LANE_SYNTH_WORDS = resets=rst_n "keep=$(LANE_UNITS)"
TOP_SYNTH_WORDS  = blackbox=xbc_lane "resets=rst_core_n rst_reg_n" "keep=$(TOP_UNITS)"

LANE_SDC        := constraints/xbc_lane.sdc
TOP_SDC         := constraints/xbc_top.sdc
LANE_NETLIST    := $(BUILD)/xbc_lane/synth/xbc_lane.v
TOP_NETLIST     := $(BUILD)/xbc_top/synth/xbc_top.v

# Stages redo when the content of their inputs changes, never on dates:
# each stage depends on a digest that is rewritten only when it differs.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1) ; echo '$(2)' ; } > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "changed: $@" ; fi
endef

FORCE:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_VERSION   := $(shell $(SYNTH) --version 2>/dev/null | head -1)

$(BUILD)/xbc_lane/synth/inputs.sha: FORCE
	$(call digest,$(LANE_FILES) $(LANE_SDC) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(SLOW_LIBS) $(TECH_LEF) $(LANE_SYNTH_WORDS))

$(LANE_NETLIST): $(BUILD)/xbc_lane/synth/inputs.sha
	@test -n "$(LANE_FILES)" || { echo "designs/xbc_lane.json lists no files" ; exit 1 ; }
	printf '%s\n' $(LANE_FILES) > $(@D)/files.txt
	$(call synthesize,xbc_lane,$(@D)/files.txt,$(LANE_SDC),$(@D),$(LANE_SYNTH_WORDS))
	@cat $(@D)/units.txt

synth-lane: $(LANE_NETLIST)

# The lane is a black box at the top, timed by its slow view once the
# lane's layout has written one
LANE_LIB         = $(wildcard $(BUILD)/xbc_lane/abstract/xbc_lane_func_w_slow.lib)

$(BUILD)/xbc_top/synth/inputs.sha: FORCE
	$(call digest,$(TOP_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) $(LANE_LIB),$(SYNTH_VERSION) $(SLOW_LIBS) $(TECH_LEF) $(TOP_SYNTH_WORDS))

$(TOP_NETLIST): $(BUILD)/xbc_top/synth/inputs.sha
	@test -n "$(TOP_FILES)" || { echo "designs/xbc_top.json lists no files" ; exit 1 ; }
	printf '%s\n' $(TOP_FILES) > $(@D)/files.txt
	$(call synthesize,xbc_top,$(@D)/files.txt,$(TOP_SDC),$(@D),$(TOP_SYNTH_WORDS),$(LANE_LIB))
	@cat $(@D)/units.txt

synth-top: $(TOP_NETLIST)

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

LANE_EQUIV      := $(BUILD)/xbc_lane/equiv
EQUIV_NETLIST   ?= $(LANE_NETLIST)

$(LANE_EQUIV)/inputs.sha: $(LANE_NETLIST) FORCE
	$(call digest,$(LANE_FILES) $(EQUIV_NETLIST) $(EQUIV_JOB_LANE),$(EQUIV_NETLIST) $(EQUIV_WALL_S))

$(LANE_EQUIV)/passed: $(LANE_EQUIV)/inputs.sha
	rm -f $@
	printf '%s\n' $(LANE_FILES) > $(@D)/files.txt
	$(call prove_equivalence,xbc_lane,$(@D)/files.txt,$(EQUIV_NETLIST),$(BUILD)/xbc_lane/synth/stages,$(EQUIV_JOB_LANE),$(@D))
	touch $@

equiv-lane: $(LANE_EQUIV)/passed

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The lane's early run takes its placed DEF once the flow has one
LANE_EARLY      ?= $(firstword $(wildcard $(BUILD)/xbc_lane/place/xbc_lane.def) $(LANE_NETLIST))

early-lane: $(LANE_NETLIST)
	$(SIGNOFF) run -j $(THREADS) signoff/xbc_lane.toml --early $(LANE_EARLY)

TOP_EARLY       ?= $(TOP_NETLIST)

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run -j $(THREADS) signoff/xbc_top.toml --early $(TOP_EARLY)

# Whole sign-off of the routed lane, one run at a time. SIGNOFF_FLAGS
# takes --release and --record for a release run.
SIGNOFF_FLAGS   ?=

signoff-lane: finish-lane
	$(SIGNOFF) run -j $(THREADS) signoff/xbc_lane.toml $(SIGNOFF_FLAGS)

# Whole sign-off of the routed top, once the lane's has run
signoff-top: finish-top
	$(SIGNOFF) run -j $(THREADS) signoff/xbc_top.toml $(SIGNOFF_FLAGS)

check-design:
	$(SIGNOFF) run -j $(THREADS) signoff/xbc_top.toml --only lock,design

validate:
	$(SIGNOFF) validate signoff/xbc_lane.toml
	$(SIGNOFF) validate signoff/xbc_top.toml

# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

BENCH_FILES      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/xbc_top.json"))["bench"]["files"]))')
BENCH_TOP        = $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/xbc_top.json"))["bench"]["top"])')
BENCH_SEED      ?= 1
BENCH_ARGS      ?=

bench:
	@mkdir -p $(BUILD)/xbc_top/bench
	printf '%s\n' $(TOP_FILES) $(BENCH_FILES) > $(BUILD)/xbc_top/bench/files.txt
	$(call simulate,$(BUILD)/xbc_top/bench/files.txt,$(BENCH_TOP),$(BENCH_SEED),$(BENCH_ARGS))

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# Each stage redoes when its inputs' digest changes: the stage before it,
# the constraints and the flow's scripts
FLOW_SCRIPTS     = $(wildcard flow/*.tcl) $(ROUTER_HOOKS)
LANE_VIEWS       = $(wildcard $(BUILD)/xbc_lane/abstract/*)

$(BUILD)/xbc_lane/floorplan/inputs.sha: $(LANE_NETLIST) FORCE
	$(call digest,$(LANE_NETLIST) $(wildcard constraints/xbc_lane*.sdc) $(FLOW_SCRIPTS),$(PNR))

$(BUILD)/xbc_lane/floorplan/xbc_lane.odb: $(BUILD)/xbc_lane/floorplan/inputs.sha
	$(call layout,xbc_lane,flow/floorplan.tcl)

$(BUILD)/xbc_lane/place/inputs.sha: $(BUILD)/xbc_lane/floorplan/xbc_lane.odb FORCE
	$(call digest,$(BUILD)/xbc_lane/floorplan/xbc_lane.odb $(wildcard constraints/xbc_lane*.sdc) $(FLOW_SCRIPTS),$(PNR))

$(BUILD)/xbc_lane/place/xbc_lane.odb: $(BUILD)/xbc_lane/place/inputs.sha
	$(call layout,xbc_lane,flow/place.tcl)

$(BUILD)/xbc_top/floorplan/inputs.sha: $(TOP_NETLIST) FORCE
	$(call digest,$(TOP_NETLIST) $(wildcard constraints/xbc_top*.sdc) $(FLOW_SCRIPTS) $(LANE_VIEWS),$(PNR))

$(BUILD)/xbc_top/floorplan/xbc_top.odb: $(BUILD)/xbc_top/floorplan/inputs.sha
	$(call layout,xbc_top,flow/floorplan.tcl)

$(BUILD)/xbc_top/place/inputs.sha: $(BUILD)/xbc_top/floorplan/xbc_top.odb FORCE
	$(call digest,$(BUILD)/xbc_top/floorplan/xbc_top.odb $(wildcard constraints/xbc_top*.sdc) $(FLOW_SCRIPTS) $(LANE_VIEWS),$(PNR))

$(BUILD)/xbc_top/place/xbc_top.odb: $(BUILD)/xbc_top/place/inputs.sha
	$(call layout,xbc_top,flow/place.tcl)

# Clock tree, routing and the final database of the lane, each from the
# stage before it and the scripts that the lane's later stages read
LANE_LATE_SCRIPTS = flow/common.tcl flow/kit.tcl flow/spef.tcl flow/xbc_lane.tcl flow/cts.tcl \
                    flow/route.tcl flow/eco.tcl flow/finish.tcl flow/timing_report.tcl \
                    flow/abstract.tcl flow/merge_gds.py scripts/picture.tcl $(ROUTER_HOOKS)

$(BUILD)/xbc_lane/cts/inputs.sha: $(BUILD)/xbc_lane/place/xbc_lane.odb FORCE
	$(call digest,$(BUILD)/xbc_lane/place/xbc_lane.odb $(wildcard constraints/xbc_lane*.sdc) $(LANE_LATE_SCRIPTS),$(PNR))

$(BUILD)/xbc_lane/cts/xbc_lane.odb: $(BUILD)/xbc_lane/cts/inputs.sha
	$(call layout,xbc_lane,flow/cts.tcl)

$(BUILD)/xbc_lane/route/inputs.sha: $(BUILD)/xbc_lane/cts/xbc_lane.odb FORCE
	$(call digest,$(BUILD)/xbc_lane/cts/xbc_lane.odb $(wildcard constraints/xbc_lane*.sdc) $(LANE_LATE_SCRIPTS),$(PNR))

$(BUILD)/xbc_lane/route/xbc_lane.odb: $(BUILD)/xbc_lane/route/inputs.sha
	$(call layout,xbc_lane,flow/route.tcl)

$(BUILD)/xbc_lane/final/inputs.sha: $(BUILD)/xbc_lane/eco/xbc_lane.odb FORCE
	$(call digest,$(BUILD)/xbc_lane/eco/xbc_lane.odb $(LANE_LATE_SCRIPTS),$(PNR))

$(BUILD)/xbc_lane/final/xbc_lane.gds: $(BUILD)/xbc_lane/final/inputs.sha
	STAGE=eco $(call layout,xbc_lane,flow/finish.tcl)

# Hand-off views: the routed lane's LEF and one Liberty for each mode and
# corner, each written in a session of its own
LANE_VIEW_MODES  := func_w func_n scan_shift
LANE_VIEW_CORNERS := slow typ fast

$(BUILD)/xbc_lane/views.sha: $(BUILD)/xbc_lane/final/xbc_lane.gds FORCE
	$(call digest,$(BUILD)/xbc_lane/final/xbc_lane.odb $(wildcard constraints/xbc_lane*.sdc) $(LANE_LATE_SCRIPTS),$(PNR) $(LANE_VIEW_MODES) $(LANE_VIEW_CORNERS))

$(BUILD)/xbc_lane/abstract/xbc_lane.lef: $(BUILD)/xbc_lane/views.sha
	rm -rf $(BUILD)/xbc_lane/abstract
	STAGE=final $(call layout,xbc_lane,flow/abstract.tcl) > $(BUILD)/xbc_lane/abstract.log 2>&1
	@for mode in $(LANE_VIEW_MODES) ; do for corner in $(LANE_VIEW_CORNERS) ; do \
	    echo "views: $$mode $$corner" ; \
	    STAGE=final MODE=$$mode CORNER=$$corner $(call layout,xbc_lane,flow/abstract.tcl) \
	        > $(BUILD)/xbc_lane/abstract_$${mode}_$$corner.log 2>&1 || exit 1 ; \
	done ; done
	@cat $(BUILD)/xbc_lane/abstract/antenna.metrics

# Clock tree, routing and the final database of the top, each from the
# stage before it and the lane's views; the GDS takes in the lane's
$(BUILD)/xbc_top/cts/inputs.sha: $(BUILD)/xbc_top/place/xbc_top.odb FORCE
	$(call digest,$(BUILD)/xbc_top/place/xbc_top.odb $(wildcard constraints/xbc_top*.sdc) $(FLOW_SCRIPTS) $(LANE_VIEWS),$(PNR))

$(BUILD)/xbc_top/cts/xbc_top.odb: $(BUILD)/xbc_top/cts/inputs.sha
	$(call layout,xbc_top,flow/top_cts.tcl)

$(BUILD)/xbc_top/route/inputs.sha: $(BUILD)/xbc_top/cts/xbc_top.odb FORCE
	$(call digest,$(BUILD)/xbc_top/cts/xbc_top.odb $(wildcard constraints/xbc_top*.sdc) $(FLOW_SCRIPTS) $(LANE_VIEWS),$(PNR))

$(BUILD)/xbc_top/route/xbc_top.odb: $(BUILD)/xbc_top/route/inputs.sha
	$(call layout,xbc_top,flow/top_route.tcl)

$(BUILD)/xbc_top/final/inputs.sha: $(BUILD)/xbc_top/eco/xbc_top.odb FORCE
	$(call digest,$(BUILD)/xbc_top/eco/xbc_top.odb $(FLOW_SCRIPTS) flow/merge_gds.py $(wildcard $(BUILD)/xbc_lane/final/xbc_lane.gds),$(PNR))

$(BUILD)/xbc_top/final/xbc_top.gds: $(BUILD)/xbc_top/final/inputs.sha
	STAGE=eco $(call layout,xbc_top,flow/top_finish.tcl)

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# Repair of what a routed level still violates, between routing and the
# final database. A level with nothing to repair keeps its routed
# database unchanged; eco/eco.metrics holds the figures before and after.
ECO_SCRIPTS      = flow/eco.tcl flow/top_scenes.tcl
ECO_SUMMARY      = changed|passes|violations_|cells_|nets_rerouted|router_markers_after|antennas_after|wall_s

$(BUILD)/xbc_lane/eco/inputs.sha: $(BUILD)/xbc_lane/route/xbc_lane.odb FORCE
	$(call digest,$(BUILD)/xbc_lane/route/xbc_lane.odb $(wildcard constraints/xbc_lane*.sdc) $(LANE_LATE_SCRIPTS) $(ECO_SCRIPTS),$(PNR))

$(BUILD)/xbc_lane/eco/xbc_lane.odb: $(BUILD)/xbc_lane/eco/inputs.sha
	$(call layout,xbc_lane,flow/eco.tcl) > $(@D)/eco.log 2>&1 || { tail -n 20 $(@D)/eco.log ; exit 1 ; }
	@grep -E '^($(ECO_SUMMARY))' $(@D)/eco.metrics

$(BUILD)/xbc_top/eco/inputs.sha: $(BUILD)/xbc_top/route/xbc_top.odb FORCE
	$(call digest,$(BUILD)/xbc_top/route/xbc_top.odb $(wildcard constraints/xbc_top*.sdc) $(FLOW_SCRIPTS) $(LANE_VIEWS),$(PNR))

$(BUILD)/xbc_top/eco/xbc_top.odb: $(BUILD)/xbc_top/eco/inputs.sha
	$(call layout,xbc_top,flow/eco.tcl) > $(@D)/eco.log 2>&1 || { tail -n 20 $(@D)/eco.log ; exit 1 ; }
	@grep -E '^($(ECO_SUMMARY))' $(@D)/eco.metrics

floorplan-lane: $(BUILD)/xbc_lane/floorplan/xbc_lane.odb
place-lane: $(BUILD)/xbc_lane/place/xbc_lane.odb
cts-lane: $(BUILD)/xbc_lane/cts/xbc_lane.odb
route-lane: $(BUILD)/xbc_lane/route/xbc_lane.odb
eco-lane: $(BUILD)/xbc_lane/eco/xbc_lane.odb
finish-lane: $(BUILD)/xbc_lane/final/xbc_lane.gds
views-lane: $(BUILD)/xbc_lane/abstract/xbc_lane.lef
floorplan-top: $(BUILD)/xbc_top/floorplan/xbc_top.odb
place-top: $(BUILD)/xbc_top/place/xbc_top.odb
cts-top: $(BUILD)/xbc_top/cts/xbc_top.odb
route-top: $(BUILD)/xbc_top/route/xbc_top.odb
eco-top: $(BUILD)/xbc_top/eco/xbc_top.odb
finish-top: $(BUILD)/xbc_top/final/xbc_top.gds

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Lock, design, testbench and coverage of the top, which holds the lanes, with the
# mutants drawn over the whole RTL
ci-function:
	$(SIGNOFF) run -j $(THREADS) signoff/xbc_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/function

# Lock, design and the lane's own bench
ci-lane-function:
	$(SIGNOFF) run -j $(THREADS) signoff/xbc_lane.toml --only lock,design,bench --out $(BUILD)/ci/lane_function

# Constraints, macros and supplies of a placed level
check-flow-lane: $(BUILD)/xbc_lane/place/xbc_lane.odb
	LEVEL=xbc_lane BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(PNR) -threads $(THREADS) -exit scripts/check_flow.tcl

check-flow-top: $(BUILD)/xbc_top/place/xbc_top.odb
	LEVEL=xbc_top BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(PNR) -threads $(THREADS) -exit scripts/check_flow.tcl

# Floorplan and scan targets of a placed level
check-floorplan-lane: $(BUILD)/xbc_lane/place/xbc_lane.odb
	LEVEL=xbc_lane BUILD_DIR=$(BUILD) openroad -exit scripts/check_floorplan.tcl

check-floorplan-top: $(BUILD)/xbc_top/place/xbc_top.odb
	LEVEL=xbc_top BUILD_DIR=$(BUILD) openroad -exit scripts/check_floorplan.tcl

# Own benches
mode-switch:
	XBC_BUILD=$(BUILD)/mode_switch/run bash tests/mode_switch/run.sh

clock-mux:
	CLOCK_MUX_BUILD=$(BUILD)/top_rtl/clock_mux sh tests/top/run_clock_mux.sh
	CLOCK_MUX_RANDOM_BUILD=$(BUILD)/top_rtl/clock_mux_random sh tests/top/run_clock_mux_random.sh

loop-length:
	LANE_BUILD=$(BUILD)/lane_rtl/loop_length bash tests/lane/loop_length/run.sh

lane-smoke:
	LANE_BUILD=$(BUILD)/lane_rtl/lane_tb bash tests/lane/run.sh

four-state:
	XBC_BUILD=$(BUILD)/four_state/run bash tests/four_state/run.sh

# Proofs that each delay line of the tap engine equals its shift register
delay-line:
	DELAY_LINE_BUILD=$(BUILD)/delay_line bash tests/delay_line/run.sh

# Mutants drawn over the lane's gated storage alone; the whole
# configuration draws them over every module
gating-mutants:
	$(SIGNOFF) run -j $(THREADS) signoff/xbc_lane_gating.toml --only mutants --out $(BUILD)/signoff/xbc_lane_gating

# Review cases R28 and R29 at the register port and the clock mux
review-cases:
	REVIEW_BUILD=$(BUILD)/review bash tests/review/run.sh

# The routed top with SDF delays at the slow and fast corners: the mode
# switch at several clock phases and the review's race cases. One
# session for each corner writes its SDF from the final database.
TIMING_DIR       = $(BUILD)/timing

$(TIMING_DIR)/xbc_top_%.sdf: $(BUILD)/xbc_top/final/xbc_top.odb scripts/write_sdf.tcl
	@mkdir -p $(@D)
	CORNER=$* SDF_DIR=$(TIMING_DIR) $(call layout,xbc_top,scripts/write_sdf.tcl) > $(TIMING_DIR)/sdf_$*.log 2>&1

timed-sim: $(TIMING_DIR)/xbc_top_slow.sdf $(TIMING_DIR)/xbc_top_fast.sdf
	TIMING_DIR=$(TIMING_DIR) bash tests/timing/run.sh

# The same SDF at the 133.12 MHz plan's clk_wb period
timed-sim-plan: $(TIMING_DIR)/xbc_top_slow.sdf $(TIMING_DIR)/xbc_top_fast.sdf
	TIMING_DIR=$(BUILD)/timing_7512 TIMING_SDF_SLOW=$(TIMING_DIR)/xbc_top_slow.sdf \
	    TIMING_SDF_FAST=$(TIMING_DIR)/xbc_top_fast.sdf TIMING_PERIOD=7.512 bash tests/timing/run.sh

# ----------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------

clean:
	rm -rf $(BUILD)/xbc_lane/synth $(BUILD)/xbc_top/synth $(LANE_EQUIV)

# ----------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------

# Checks that the sign-off command leaves out, on the final netlists of
# both levels. They read the layouts as they stand and never rebuild them.
.PHONY: flat-timing clock-report scan-shift mux-wires own-signoff
OWN_SIGNOFF_ENV  = BUILD_DIR=$(BUILD) THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)

# Top and lanes flat, each mode and corner, into build/flat
flat-timing:
	$(OWN_SIGNOFF_ENV) $(PNR) -threads $(THREADS) -exit scripts/flat_timing.tcl

# Insertion and skew from the clock pins through the mux, into build/clocks
clock-report:
	$(OWN_SIGNOFF_ENV) $(PNR) -threads $(THREADS) -exit scripts/clock_report.tcl

# Every chain of the lane and of the top, into build/scan_shift
scan-shift:
	$(OWN_SIGNOFF_ENV) bash scripts/scan_shift/run.sh

# Crossing wires of the clock mux against their checked bounds, on
# sign-off's slow parasitics of the top, into build/mux_wires
mux-wires:
	$(OWN_SIGNOFF_ENV) $(PNR) -threads $(THREADS) -exit scripts/mux_wires.tcl

own-signoff: flat-timing clock-report scan-shift mux-wires

# ----------------------------------------------------------------------
# Whole build
# ----------------------------------------------------------------------

# Targets made one after the other, each even when an earlier one
# failed; the target fails if any did: $(call run_steps,NAME,TARGETS)
define run_steps
	@status=0 ; \
	for target in $(2) ; do \
	    echo "$(1): $$target" ; \
	    $(MAKE) --no-print-directory $$target || { echo "$(1): $$target FAILED" ; status=1 ; } ; \
	done ; \
	exit $$status
endef

# Every level from the RTL to GDS, its whole sign-off run, and the own
# scripts. The lane comes first, since the top is built on its views and
# its levels check reads the lane's verdict.
.PHONY: signoff
signoff:
	$(call run_steps,signoff,signoff-lane views-lane signoff-top flat-timing clock-report scan-shift mux-wires four-state \
	    mode-switch clock-mux review-cases delay-line gating-mutants timed-sim timed-sim-plan loop-length check-floorplan-lane check-floorplan-top \
	    views port-check)

# Bump feed points of the top's grid, from its final DEF; the result is
# committed and read by the top's sign-off configuration
.PHONY: power-sources
power-sources: $(BUILD)/xbc_top/final/xbc_top.gds
	$(PYTHON) scripts/power_sources.py $(BUILD)/xbc_top/final/xbc_top.def signoff/xbc_top_power.toml

# Hand-off views and their port check
include views.mk

# ----------------------------------------------------------------------
# Pictures and strip demand
# ----------------------------------------------------------------------

# Layout pictures of the final DEFs, units colored by name, drawn into
# runs/. They read the layouts as they stand and never rebuild them.
.PHONY: pictures strip-demand
PICTURE_DIR     ?= runs
PICTURE_LEFS     = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(BUILD)/xbc_lane/abstract/xbc_lane.lef

# One picture: $(call draw_picture,DEF,IMAGE,WIDTH,AREA)
draw_picture     = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(1) \
                   PICTURE_IMAGE=$(abspath $(PICTURE_DIR)/$(2)) PICTURE_WIDTH=$(3) PICTURE_AREA=$(4) \
                   openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/pictures/$(2).log 2>&1

pictures:
	@mkdir -p $(BUILD)/pictures
	$(call draw_picture,$(BUILD)/xbc_lane/final/xbc_lane.def,xbc_lane.png,800,)
	$(call draw_picture,$(BUILD)/xbc_top/final/xbc_top.def,xbc_top.png,1600,)
	$(call draw_picture,$(BUILD)/xbc_top/final/xbc_top.def,xbc_top_strip.png,3200,strip)

# East-west wires against free tracks across the top's strip, from a
# placed or globally routed database, into build/xbc_top/strip
STRIP_DB        ?= $(BUILD)/xbc_top/place/xbc_top.odb

strip-demand:
	LEVEL=xbc_top BUILD_DIR=$(BUILD) THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	    STRIP_DB=$(STRIP_DB) STRIP_OUT=$(BUILD)/xbc_top/strip \
	    $(PNR) -threads $(THREADS) -exit scripts/strip_demand.tcl
