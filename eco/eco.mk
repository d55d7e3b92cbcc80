# ======================================================================
# eco.mk
# Release 1.1 patched sources and their benches
# ======================================================================

# Read at the end of the Makefile, which sets BUILD, TOP_FILES and the
# simulation macro. The repository's own sources stay those of release
# 1.0, and the patch is applied to a copy under $(BUILD)/eco/src.

.PHONY: eco-sources eco-mode-switch eco-bench eco-review-cases eco-linked eco-timed-sim

ECO_PATCH       := eco/mode_interlock.patch
ECO_TREES       := rtl tb tests
ECO_COPY        := $(BUILD)/eco/src
ECO_DESIGN      := designs/xbc_top_eco.json

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# A fresh copy whenever the patch or any copied file changes. The patch
# must apply exactly, without fuzz.
ECO_INPUTS       = $(ECO_PATCH) $(sort $(shell find $(ECO_TREES) -type f))

$(BUILD)/eco/sources.sha: FORCE
	$(call digest,$(ECO_INPUTS),$(ECO_TREES))

$(ECO_COPY)/applied: $(BUILD)/eco/sources.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_TREES) $(@D)/
	patch -p1 -F 0 -s --no-backup-if-mismatch -d $(@D) < $(ECO_PATCH)
	touch $@

eco-sources: $(ECO_COPY)/applied

# ----------------------------------------------------------------------
# Benches on the patched sources
# ----------------------------------------------------------------------

# The design file names the copy as the sign-off command sees it, under
# build/eco/src, which moves with BUILD here
ECO_TOP_FILES    = $(addprefix $(ECO_COPY)/,$(TOP_FILES))
ECO_BENCH_NAMED  = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_DESIGN))
ECO_BENCH_FILES  = $(patsubst build/eco/src/%,$(ECO_COPY)/%,$(ECO_BENCH_NAMED))
ECO_BENCH_TOP    = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO_DESIGN))
ECO_BENCH_DIR    = $(BUILD)/eco/bench

# Mode switch and core reset at the mux, with the interlock's cases
eco-mode-switch: eco-sources
	PDK_ROOT=$(PDK_ROOT) XBC_BUILD=$(BUILD)/eco/mode_switch XBC_TOP_SOURCES="$(ECO_TOP_FILES)" \
	    bash $(ECO_COPY)/tests/mode_switch/run.sh

# Every run of the top bench, bit-exact against the model. The runs are
# those of the design file, one log each, and a run passes on its last
# line.
eco-bench: eco-sources
	@mkdir -p $(ECO_BENCH_DIR)
	printf '%s\n' $(ECO_TOP_FILES) $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/files.txt
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(ECO_DESIGN) > $(ECO_BENCH_DIR)/runs.txt
	@status=0 ; count=0 ; passed=0 ; \
	while read -r run ; do \
	    [ -n "$$run" ] || continue ; \
	    count=$$((count + 1)) ; \
	    log=$(ECO_BENCH_DIR)/run_$$count.log ; \
	    $(call simulate,$(ECO_BENCH_DIR)/files.txt,$(ECO_BENCH_TOP),$(BENCH_SEED),$$run) > $$log 2>&1 ; \
	    code=$$? ; \
	    last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1) ; \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log ; then \
	        passed=$$((passed + 1)) ; echo "eco bench: $$run: PASS" ; \
	    else \
	        status=1 ; echo "eco bench: $$run: FAIL (exit $$code, last line: $$last)" ; \
	    fi ; \
	done < $(ECO_BENCH_DIR)/runs.txt ; \
	[ $$count -gt 0 ] || { echo "eco bench: no runs in $(ECO_DESIGN)" ; status=1 ; } ; \
	echo "eco bench: $$passed of $$count runs passed" ; \
	exit $$status

# ----------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------

# MODE writes at the clk_reg edges of a register reset, and MODE written
# back to a stopped source after it has resumed, on the patched sources
eco-review-cases: eco-sources
	PDK_ROOT=$(PDK_ROOT) PYTHON=$(PYTHON) THREADS=$(THREADS) \
	    REVIEW_SOURCES=$(abspath $(ECO_COPY)) REVIEW_BUILD=$(abspath $(BUILD)/eco/review) \
	    bash eco/tests/review/run.sh

# ----------------------------------------------------------------------
# Linked netlist
# ----------------------------------------------------------------------

# The patched top's synthesized netlist (eco-synth) linked to its views
# and written as a DEF without placement, in which sign-off searches the
# crossings before there is a layout
ECO_SYNTH_NETLIST = $(BUILD)/xbc_top_eco/synth/xbc_top.v
ECO_LINKED        = $(BUILD)/xbc_top_eco/linked/xbc_top.def
ECO_LINK_LANE     = $(BUILD)/xbc_lane/abstract

$(BUILD)/xbc_top_eco/linked/inputs.sha: $(ECO_SYNTH_NETLIST) FORCE
	@test -f $(ECO_LINK_LANE)/xbc_lane.lef || { echo "no lane abstract under $(ECO_LINK_LANE)" ; exit 1 ; }
	$(call digest,$(ECO_SYNTH_NETLIST) $(ECO_LINK_LANE)/xbc_lane.lef $(ECO_LINK_LANE)/xbc_lane_func_w_slow.lib eco/link_netlist.tcl,$(PNR))

$(ECO_LINKED): $(BUILD)/xbc_top_eco/linked/inputs.sha
	LINK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ECO_LINK_LANE)/xbc_lane.lef" \
	LINK_LIBS="$(SLOW_LIBS) $(ECO_LINK_LANE)/xbc_lane_func_w_slow.lib" \
	LINK_NETLIST=$(ECO_SYNTH_NETLIST) LINK_DEF=$@ \
	    $(PNR) -threads $(THREADS) -exit eco/link_netlist.tcl > $(@D)/link.log 2>&1 \
	    || { tail -n 20 $(@D)/link.log ; exit 1 ; }

eco-linked: $(ECO_LINKED)

# ----------------------------------------------------------------------
# Timed simulation of the ECO layout
# ----------------------------------------------------------------------

# The patched timed bench on the ECO's routed netlist, with the delays of
# its final database (eco-layout) at the slow and fast corners. The views
# come from ECO_BASE, which layout.mk sets.
ECO_TIMING_DIR   = $(BUILD)/xbc_top_eco/timed
ECO_FINAL        = $(BUILD)/xbc_top_eco/final

$(ECO_TIMING_DIR)/xbc_top_%.sdf: $(ECO_FINAL)/xbc_top.gds scripts/write_sdf.tcl
	@mkdir -p $(@D)
	CORNER=$* SDF_DIR=$(ECO_TIMING_DIR) SDF_BUILD=$(ECO_BASE)/xbc_top SDF_DATABASE=$(ECO_FINAL) \
	    $(call layout,xbc_top,scripts/write_sdf.tcl) > $(ECO_TIMING_DIR)/sdf_$*.log 2>&1 \
	    || { tail -n 20 $(ECO_TIMING_DIR)/sdf_$*.log ; exit 1 ; }

# The bench script runs the simulator through the tool include from the
# root of the copy, so the copy is given a link to it, and the folders are
# given as absolute paths
eco-timed-sim: eco-sources $(ECO_TIMING_DIR)/xbc_top_slow.sdf $(ECO_TIMING_DIR)/xbc_top_fast.sdf
	ln -sfn $(CURDIR)/tools $(ECO_COPY)/tools
	PDK_ROOT=$(PDK_ROOT) TIMING_DIR=$(abspath $(ECO_TIMING_DIR)) TIMING_NETLIST=$(abspath $(ECO_FINAL)/xbc_top.v) \
	    bash $(ECO_COPY)/tests/timing/run.sh
