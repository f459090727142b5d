# Tools of the physical flow and how each is called; included by the Makefile

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3

# At most eight threads at a time: the steps run one after another, each with eight
FLOW_THREADS ?= 8

KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Synthesis: gatesyn runs tools/synth.tcl, which reads these settings from the environment
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
SYNTH_STD_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
              $(foreach cell,$(SRAM_CELLS),$(SRAM_KIT_DIR)/lef/$(cell).lef)
SYNTH_MACRO_LIBS := $(foreach cell,$(SRAM_CELLS),$(SRAM_KIT_DIR)/lib/$(cell)_slow_1p08V_125C.lib)

# $(call synthesize,top,output folder,sources,sdc,extra libraries,extra lefs,black boxes)
define synthesize
mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_SOURCES="$(abspath $(3))" SYNTH_SDC=$(abspath $(4)) \
SYNTH_LIBS="$(SYNTH_STD_LIB) $(SYNTH_MACRO_LIBS) $(5)" SYNTH_LEFS="$(SYNTH_LEFS) $(6)" \
SYNTH_BLACKBOXES="$(7)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(FLOW_THREADS) \
$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-04[0-9]|PROOF-001' $(2)/synth.log || true
endef

# Place and route: the stock OpenROAD-flow-scripts Makefile with laypnr in place of openroad.
# The netlist comes from synthesis, so make must not try to remake 1_2_yosys.v and .sdc.
# The level's settings come from $(LEVEL_CONFIG_DIR), and its results go to $(FLOW_VARIANT).
# $(call orfs,level,level build folder,targets)
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LEVEL_CONFIG_DIR)/$(1)/config.mk) WORK_HOME=$(abspath $(2)/orfs) LEVEL_BUILD=$(abspath $(2)) \
    FLOW_VARIANT=$(FLOW_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
    -o $(abspath $(2))/orfs/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)/1_2_yosys.v \
    -o $(abspath $(2))/orfs/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)/1_2_yosys.sdc \
    $(3)
endef

# $(call pnr_script,script,log,variables)
define pnr_script
$(3) $(LAYPNR) -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Pictures: laypnr draws none, so openroad reads the DEF
# $(call picture,script,log,variables)
define picture
$(3) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
