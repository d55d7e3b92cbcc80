# ======================================================================
# views.mk
# Hand-off views of the top and the lane
# ======================================================================

# Read after tools/tools.mk. The views are made from the final databases
# of both levels as they stand, and never start a stage of the flow.

VIEWS            = $(BUILD)/views
LANE_FINAL       = $(BUILD)/xbc_lane/final
TOP_FINAL        = $(BUILD)/xbc_top/final
LANE_ABSTRACT    = $(BUILD)/xbc_lane/abstract
VIEW_LOGS        = $(BUILD)/xbc_top/views
VIEW_MODES      := func_w func_n scan_shift
VIEW_CORNERS    := slow typ fast

TOP_LIBS         = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/xbc_top_$(mode)_$(corner).lib))
LANE_LIBS        = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/xbc_lane_$(mode)_$(corner).lib))
TOP_SPEFS        = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/xbc_top_$(corner).spef)
LANE_SPEFS       = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/xbc_lane_$(corner).spef)
TOP_SDCS         = $(foreach mode,$(VIEW_MODES),$(VIEWS)/xbc_top_$(mode).sdc)

HANDOFF_VIEWS    = $(VIEWS)/xbc_top.gds $(VIEWS)/xbc_lane.gds $(VIEWS)/xbc_top.lef \
                   $(VIEWS)/xbc_top.v $(TOP_LIBS) $(LANE_LIBS) $(TOP_SPEFS) $(LANE_SPEFS) \
                   $(TOP_SDCS)

.PHONY: views port-check
views: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------
# Layouts and netlist
# ----------------------------------------------------------------------

# The final stage writes the database and the GDS together, so the GDS
# follows its database here. Its own target would rerun the flow.
$(VIEWS)/xbc_top.gds: $(TOP_FINAL)/xbc_top.odb
	@mkdir -p $(@D)
	cp $(TOP_FINAL)/xbc_top.gds $@

$(VIEWS)/xbc_lane.gds: $(LANE_FINAL)/xbc_lane.odb
	@mkdir -p $(@D)
	cp $(LANE_FINAL)/xbc_lane.gds $@

# Lane module ahead of the top, which instantiates it four times
$(VIEWS)/xbc_top.v: $(LANE_FINAL)/xbc_lane.v $(TOP_FINAL)/xbc_top.v
	@mkdir -p $(@D)
	cat $^ > $@

$(VIEWS)/xbc_top.lef: $(TOP_FINAL)/xbc_top.odb flow/views_abstract.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	$(call layout,xbc_top,flow/views_abstract.tcl) > $(VIEW_LOGS)/abstract.log 2>&1

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

$(TOP_SPEFS) &: $(TOP_FINAL)/xbc_top.odb flow/views_parasitics.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	$(call layout,xbc_top,flow/views_parasitics.tcl) > $(VIEW_LOGS)/parasitics_xbc_top.log 2>&1

$(LANE_SPEFS) &: $(LANE_FINAL)/xbc_lane.odb flow/views_parasitics.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	$(call layout,xbc_lane,flow/views_parasitics.tcl) > $(VIEW_LOGS)/parasitics_xbc_lane.log 2>&1

# ----------------------------------------------------------------------
# Timing views and constraints
# ----------------------------------------------------------------------

# One session for each mode and corner, on the lane's view of the same
$(VIEWS)/xbc_top_%.lib: $(TOP_FINAL)/xbc_top.odb $(TOP_SPEFS) $(LANE_LIBS) \
                        constraints/xbc_top.sdc flow/views_timing.tcl
	@mkdir -p $(VIEW_LOGS)
	@mode=$* ; MODE=$${mode%_*} CORNER=$${mode##*_} \
	    $(call layout,xbc_top,flow/views_timing.tcl) > $(VIEW_LOGS)/timing_$*.log 2>&1

$(VIEWS)/xbc_lane_%.lib: $(LANE_ABSTRACT)/xbc_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints written out, then read alone in a fresh session
$(VIEWS)/xbc_top_%.sdc: $(TOP_FINAL)/xbc_top.odb $(VIEWS)/xbc_top_slow.spef \
                        constraints/xbc_top.sdc scripts/standalone_sdc.tcl
	MODE=$* $(call layout,xbc_top,scripts/standalone_sdc.tcl) > $(VIEW_LOGS)/sdc_$*.log 2>&1
	@tail -n 1 $(VIEW_LOGS)/sdc_$*.log

# ----------------------------------------------------------------------
# Port check
# ----------------------------------------------------------------------

# Each mode's view at the slow and fast corners against flat timing
port-check: $(TOP_LIBS) $(TOP_SPEFS) $(LANE_SPEFS)
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR) -threads $(THREADS) -exit scripts/port_check.tcl
