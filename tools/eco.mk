# Synthesis of a patched level for an ECO: as tools.mk's, with the patch's modules kept whole
# $(call synthesize_eco,top,output folder,sources,sdc,extra libraries,extra lefs,black boxes,kept modules)
define synthesize_eco
mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_SOURCES="$(abspath $(3))" SYNTH_SDC=$(abspath $(4)) \
SYNTH_LIBS="$(SYNTH_STD_LIB) $(SYNTH_MACRO_LIBS) $(5)" SYNTH_LEFS="$(SYNTH_LEFS) $(6)" \
SYNTH_BLACKBOXES="$(7)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(FLOW_THREADS) \
SYNTH_KEEP_MODULES="$(8)" $(GATESYN) tools/synth_eco.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-04[0-9]|PROOF-001' $(2)/synth.log || true
endef

# The flow's own stages on an ECO's database, in a variant of their own beside the released one
# $(call orfs_eco,level,level build folder,work folder,variant,targets)
define orfs_eco
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/$(1)/layout.mk) WORK_HOME=$(abspath $(3)) LEVEL_BUILD=$(abspath $(2)) \
    FLOW_VARIANT=$(4) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
    -o $(abspath $(3))/results/ihp-sg13g2/$(1)/$(4)/1_2_yosys.v \
    -o $(abspath $(3))/results/ihp-sg13g2/$(1)/$(4)/1_2_yosys.sdc \
    $(5)
endef
