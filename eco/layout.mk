# ======================================================================
# layout.mk
# Functional ECO of the top on its released layout
# ======================================================================

# Read after the Makefile, which sets the top's files, words and digests.
#   ECO_BASE     build that holds the released top and the lane's views ($(BUILD))
#   ECO_SOURCES  patched copy of the sources, made by eco-sources ($(BUILD)/eco/src)
#   ECO_DIR      the ECO's own folder ($(BUILD)/xbc_top_eco)

.PHONY: eco-synth eco-patch eco-layout eco-equiv

ECO_BASE        ?= $(BUILD)
ECO_SOURCES     ?= $(BUILD)/eco/src
ECO_DIR         ?= $(BUILD)/xbc_top_eco

ECO_FILES        = $(addprefix $(ECO_SOURCES)/,$(TOP_FILES))
ECO_LANE_LIB     = $(wildcard $(ECO_BASE)/xbc_lane/abstract/xbc_lane_func_w_slow.lib)
ECO_NETLIST      = $(ECO_DIR)/synth/xbc_top.v
RELEASED_SYNTH   = $(ECO_BASE)/xbc_top/synth/xbc_top.v
RELEASED_FINAL   = $(ECO_BASE)/xbc_top/final

# The patched copy comes from eco-sources unless ECO_SOURCES names another
ECO_SOURCE_RULE  = $(if $(filter $(BUILD)/eco/src,$(ECO_SOURCES)),eco-sources)

# ----------------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------------

# Same script, words and libraries as the released top, with the lane's
# view of the released build
$(ECO_DIR)/synth/inputs.sha: $(ECO_SOURCE_RULE) FORCE
	@test -n "$(ECO_LANE_LIB)" || { echo "no lane timing view under $(ECO_BASE)/xbc_lane/abstract" ; exit 1 ; }
	$(call digest,$(ECO_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) $(ECO_LANE_LIB),$(SYNTH_VERSION) $(SLOW_LIBS) $(TECH_LEF) $(TOP_SYNTH_WORDS))

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha
	printf '%s\n' $(ECO_FILES) > $(@D)/files.txt
	$(call synthesize,xbc_top,$(@D)/files.txt,$(TOP_SDC),$(@D),$(TOP_SYNTH_WORDS),$(ECO_LANE_LIB))
	@cat $(@D)/units.txt

eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------
# Edit script and layout
# ----------------------------------------------------------------------

ECO_LIBERTY      = $(SLOW_LIBS) $(ECO_LANE_LIB)
ECO_EDITS        = $(ECO_DIR)/patch/edits.tcl
ECO_LAYOUT_SCRIPTS = eco/scripts/compare_layouts.py eco/flow/functional_eco.tcl eco/flow/eco_timing.tcl \
                     flow/common.tcl flow/top_scenes.tcl flow/xbc_top.tcl flow/kit.tcl flow/merge_gds.py

# The cones that differ between the released and the patched netlist,
# mapped onto the released layout's netlist
$(ECO_DIR)/patch/inputs.sha: $(ECO_NETLIST) FORCE
	$(call digest,$(ECO_NETLIST) $(RELEASED_SYNTH) $(RELEASED_FINAL)/xbc_top.v eco/scripts/cone_patch.py $(ECO_LIBERTY),)

$(ECO_EDITS): $(ECO_DIR)/patch/inputs.sha
	$(PYTHON) eco/scripts/cone_patch.py --released $(RELEASED_SYNTH) --patched $(ECO_NETLIST) \
	    --layout $(RELEASED_FINAL)/xbc_top.v $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	    --output $@ --summary $(@D)/summary.json

eco-patch: $(ECO_EDITS)

# Edits, placement and routing on the released database, into
# $(ECO_DIR)/final; eco.metrics holds the figures
$(ECO_DIR)/layout.sha: $(ECO_EDITS) FORCE
	$(call digest,$(ECO_EDITS) $(RELEASED_FINAL)/xbc_top.odb $(RELEASED_FINAL)/xbc_top.def \
	    $(wildcard constraints/xbc_top*.sdc) $(ECO_LAYOUT_SCRIPTS),$(PNR))

$(ECO_DIR)/final/xbc_top.gds: $(ECO_DIR)/layout.sha
	ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) ECO_EDITS=$(ECO_EDITS) PYTHON=$(PYTHON) \
	    $(call layout,xbc_top,eco/flow/functional_eco.tcl) > $(ECO_DIR)/layout.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/layout.log ; exit 1 ; }
	@grep -E '^(changed_|cells_|nets_|router_|antennas_|scan_|wall_s)' $(ECO_DIR)/final/eco.metrics

eco-layout: $(ECO_DIR)/final/xbc_top.gds

# ----------------------------------------------------------------------
# Equivalence of the ECO's netlist and the patched sources
# ----------------------------------------------------------------------

# The lanes stand as boxes, scan_en is held at 0 and the scan outputs
# are left out of both sides, since the chains are stitched in the layout
ECO_EQUIV        = $(ECO_DIR)/equiv

$(ECO_EQUIV)/inputs.sha: $(ECO_DIR)/final/xbc_top.gds FORCE
	$(call digest,$(ECO_DIR)/final/xbc_top.v $(ECO_FILES) $(EQUIV_JOB_TOP) eco/scripts/drop_ports.py,$(EQUIV_WALL_S))

$(ECO_EQUIV)/passed: $(ECO_EQUIV)/inputs.sha
	rm -f $@
	printf '%s\n' $(ECO_FILES) > $(@D)/files.txt
	$(PYTHON) eco/scripts/drop_ports.py $(ECO_DIR)/final/xbc_top.v $(@D)/netlist.v --port scan_out
	$(call prove_equivalence,xbc_top,$(@D)/files.txt,$(@D)/netlist.v,$(ECO_DIR)/synth/stages,$(EQUIV_JOB_TOP),$(@D),xbc_lane,scan_out)
	touch $@

eco-equiv: $(ECO_EQUIV)/passed
