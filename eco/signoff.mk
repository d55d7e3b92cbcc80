# ======================================================================
# signoff.mk
# Sign-off and own checks of the release 1.1 layout
# ======================================================================

# Read after eco/layout.mk, which sets ECO_BASE and ECO_DIR. The ECO's
# top is checked with the lane of the released build.

.PHONY: eco-signoff eco-port-mutants signoff-eco eco-picture eco-parasitics eco-flat-timing eco-clock-report eco-scan-shift \
        eco-four-state eco-own-signoff

ECO_FINAL        = $(ECO_DIR)/final
ECO_LANE         = $(ECO_BASE)/xbc_lane

# ----------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------

# The configuration names its files under build/, so this runs on the
# default build folder alone
eco-signoff: $(ECO_FINAL)/xbc_top.gds
	$(SIGNOFF) run -j $(THREADS) signoff/xbc_top_eco.toml $(SIGNOFF_FLAGS)

# Mutants drawn over the register port alone, the one module that the
# change touches; the whole configuration draws them over every module
eco-port-mutants: eco-sources
	$(SIGNOFF) run -j $(THREADS) signoff/xbc_top_eco_port.toml --only mutants --out $(BUILD)/signoff/xbc_top_eco_port

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Nominal extraction by the views' own script, with the rules of the
# released final stage. The script reads LEVEL/final under BUILD_DIR, so
# a folder named after the level links to the ECO's final stage.
ECO_SPEF_DIR     = $(ECO_DIR)/parasitics
ECO_SPEF         = $(ECO_SPEF_DIR)/views/xbc_top_typ.spef

$(ECO_SPEF): $(ECO_FINAL)/xbc_top.gds
	@mkdir -p $(ECO_SPEF_DIR)/xbc_top
	ln -sfn $(abspath $(ECO_FINAL)) $(ECO_SPEF_DIR)/xbc_top/final
	LEVEL=xbc_top BUILD_DIR=$(ECO_SPEF_DIR)/xbc_top THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR) -threads $(THREADS) -exit flow/views_parasitics.tcl > $(ECO_SPEF_DIR)/parasitics.log 2>&1 \
	    || { tail -n 20 $(ECO_SPEF_DIR)/parasitics.log ; exit 1 ; }

eco-parasitics: $(ECO_SPEF)

# ----------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------

# Top netlist and parasitics of the ECO, the lane's of the released build
ECO_FLAT_ENV     = $(OWN_SIGNOFF_ENV) BUILD_DIR=$(ECO_BASE) \
                   FLAT_TOP_NETLIST=$(ECO_FINAL)/xbc_top.v FLAT_TOP_SPEF=$(ECO_SPEF) \
                   FLAT_LANE_NETLIST=$(ECO_LANE)/final/xbc_lane.v FLAT_LANE_SPEF=$(ECO_LANE)/final/xbc_lane.spef

# Top and lanes flat, each mode and corner
eco-flat-timing: $(ECO_SPEF)
	$(ECO_FLAT_ENV) FLAT_OUT=$(ECO_DIR)/flat $(PNR) -threads $(THREADS) -exit scripts/flat_timing.tcl

# Insertion and skew from the clock pins through the mux
eco-clock-report: $(ECO_SPEF)
	$(ECO_FLAT_ENV) CLOCK_OUT=$(ECO_DIR)/clocks $(PNR) -threads $(THREADS) -exit scripts/clock_report.tcl

# Every chain of the top through its lanes, as the ECO stitched them
eco-scan-shift: $(ECO_FINAL)/xbc_top.gds
	$(OWN_SIGNOFF_ENV) BUILD_DIR=$(ECO_BASE) SCAN_LEVELS=top SCAN_OUT=$(ECO_DIR)/scan_shift \
	    SCAN_TOP_NETLIST=$(ECO_FINAL)/xbc_top.v SCAN_TOP_CHAINS=$(ECO_FINAL)/scan_chains.rpt \
	    SCAN_LANE_NETLIST=$(ECO_LANE)/final/xbc_lane.v SCAN_LANE_CHAINS=$(ECO_LANE)/place/scan_chains.rpt \
	    bash scripts/scan_shift/run.sh

# Control outputs known after reset, on the final netlists, with the
# patched bench
eco-four-state: eco-sources $(ECO_FINAL)/xbc_top.gds
	PDK_ROOT=$(PDK_ROOT) XBC_BUILD=$(ECO_DIR)/four_state FOUR_STATE_NETLIST=1 \
	    FOUR_STATE_SIMULATOR=$(CURDIR)/tools/four_state.sh \
	    XBC_TOP_SOURCES="$(ECO_FINAL)/xbc_top.v $(ECO_LANE)/final/xbc_lane.v" \
	    bash $(ECO_COPY)/tests/four_state/run.sh

eco-own-signoff: eco-flat-timing eco-clock-report eco-scan-shift eco-four-state

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# The ECO's final DEF round the cells that it added, which are drawn in
# red, into runs/ beside the pictures of release 1.0. It reads the layout
# as it stands and never rebuilds it.
eco-picture:
	@mkdir -p $(BUILD)/pictures
	PICTURE_MARKS=$(ECO_FINAL)/changes.txt \
	    $(call draw_picture,$(ECO_FINAL)/xbc_top.def,xbc_top_eco.png,1200,marked)

# ----------------------------------------------------------------------
# Release 1.1 as a whole
# ----------------------------------------------------------------------

# The benches of the patched sources and the review cases, the ECO on the
# released top, its proof, its whole sign-off run and the own scripts on
# its layout, through the Makefile's run_steps. The Makefile's signoff
# target runs this after release 1.0.
signoff-eco:
	$(call run_steps,signoff-eco,eco-mode-switch eco-bench eco-review-cases eco-layout eco-equiv \
	    eco-signoff eco-port-mutants eco-own-signoff eco-timed-sim)
