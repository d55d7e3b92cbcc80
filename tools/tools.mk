# ======================================================================
# tools.mk
# Tool commands, kit views and their make variables
# ======================================================================

# Variables that other makefiles and scripts may use
#   SYNTH  PNR  SIM  EQUIV  SIGNOFF   tool commands
#   THREADS                           threads per tool (4)
#   PDK_ROOT  FLOW_HOME  PLATFORM_DIR  SRAM_DIR   kit locations
#   TECH_LEF  CELL_LEF  SRAM_LEFS                 LEF views
#   SLOW_LIBS  TYP_LIBS  FAST_LIBS                Liberty, cells then macros
#   SIM_MODELS                        kit models for simulation
#   XBC_MODE                          mode read by the SDC outside sign-off

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------

SYNTH           ?= gatesyn
PNR             ?= laypnr
SIM             ?= poppy
EQUIV           ?= eqcheck
SIGNOFF         ?= signoff
PYTHON          ?= python3
THREADS         ?= 4

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

PDK_ROOT        ?= /opt/pdk
FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_DIR        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS     := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF        := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS       := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C
SLOW_LIBS       := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TYP_LIBS        := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
FAST_LIBS       := $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# One level: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,EXTRA_WORDS,BLOCK_LIBS)
SYNTH_SCRIPT    := tools/synth.tcl
ROUTER_HOOKS    := tools/router_hooks.tcl
synthesize       = $(SYNTH) $(SYNTH_SCRIPT) top=$(1) files=$(2) sdc=$(3) mode=func_w out=$(4) \
                   threads=$(THREADS) "libs=$(SLOW_LIBS) $(6)" lef=$(TECH_LEF) $(5) \
                   > $(4)/synth.log 2>&1

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# A proof in FOLDER of NETLIST against the RTL of FILE_LIST, guided by the
# synthesis stages, optionally with the hardened blocks BOXES boxed in the
# reference and the outputs REMOVED_PORTS taken off it (the netlist comes
# without them already):
# $(call prove_equivalence,TOP,FILE_LIST,NETLIST,STAGES,JOB,FOLDER[,BOXES,REMOVED_PORTS])
# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
EQUIV_WALL_S    ?= 1800
EQUIV_JOB_LANE  := tools/eqcheck/lane.yaml
comma           := ,
space           := $(empty) $(empty)
EQUIV_LIBERTY   := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))

define prove_equivalence
	rm -rf $(6)/in
	mkdir -p $(6)/in
	cp $(2) $(6)/in/files.txt
	$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	    $(foreach port,$(8),--remove-port $(port)) -f $(6)/in/files.txt \
	    -o $(6)/in/reference.v --findings $(6)/in/reference.v.findings > $(6)/reference.log 2>&1
	cp $(3) $(6)/in/netlist.v
	cp -r $(4) $(6)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    -e 's|@THREADS@|$(THREADS)|' $(5) > $(6)/job.yaml
	cd $$(realpath $(6)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 ; \
	    status=$$? ; grep -h "Verdict" eqcheck.log ; \
	    if [ $$status -ne 0 ] ; then echo "equivalence not proved (exit $$status)" ; exit 1 ; fi
endef

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Kit models of the SRAMs and of the cells that the RTL instantiates
SIM_MODELS      := -DFUNCTIONAL \
                   -v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                   -v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   -v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   -v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   -v $(CELL_DIR)/verilog/sg13g2_stdcell.v \
                   -v $(CELL_DIR)/verilog/sg13g2_udp.v

# A run: $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate         = $(SIM) sim $(SIM_MODELS) -f $(1) --top $(2) --seed $(3) $(4)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# A stage script of the flow: $(call layout,LEVEL,SCRIPT)
layout           = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) ROUTER_HOOKS=$(ROUTER_HOOKS) \
                   PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
                   $(PNR) -threads $(THREADS) -exit $(2)

# ----------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------

.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF) ; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool" ; exit 1 ; } ; \
	    echo "tool: $$tool" ; \
	done

# ----------------------------------------------------------------------
# Timed simulation
# ----------------------------------------------------------------------

# The routed top with its SDF and the kit's timed models. Notifiers rest,
# so the expected violations of synchronizer first stages leave no
# unknown, and every violation goes to CHECKS for the run script to sort:
# $(call simulate_timed,FILE_LIST,TOP,SDF,SCOPE,DELAYS,CHECKS,PLUSARGS)
# DELAYS is max for the slow corner and min for the fast corner.
simulate_timed   = $(SIM) sim -f $(1) --top $(2) --seed 1 -sdf_mtm $(5) -sdf $(5):$(4)=$(3) \
                   +no_notifier -tchk_report $(6) $(7)

.PHONY: timed-run
timed-run:
	$(call simulate_timed,$(TIMED_FILES),$(TIMED_TOP),$(TIMED_SDF),$(TIMED_SCOPE),$(TIMED_DELAYS),$(TIMED_CHECKS),$(TIMED_ARGS))
