# Anabatic-SYNC build

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build

include tools/tools.mk

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage
# reruns on a change of content and never on a change of date alone. Each make call writes its
# own temporary file, since two calls that run side by side may check one stamp.
# $(call stamp,files,words)
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.$$$$.new; \
if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "inputs changed: $@"; fi
endef


# ---------------------------------------------------------------------------------------------
# Sources of the two products
# ---------------------------------------------------------------------------------------------

# The release builds rtl/ and tb/ as they are. Derivative T4, four Farrow taps on an outline of its
# own, is a copy of them with T4's patches in t4/ applied, made again whenever a patch or a patched
# file changes.
SOURCE_FILES := $(sort $(shell find rtl tb -type f))
T4_BUILD := $(BUILD)/t4
T4_SRC := $(T4_BUILD)/src
T4_PATCHES := $(sort $(wildcard t4/*.patch))

define newline


endef

# $(call apply_patches,copy,patches)
define apply_patches
$(foreach patch,$(2),patch -d $(1) -p1 -s --no-backup-if-mismatch < $(patch)$(newline))
find $(1) -name '*.orig' -o -name '*.rej' | { ! grep . ; }
endef

.PHONY: t4-apply
t4-apply: $(T4_SRC)/applied
$(T4_BUILD)/stamps/apply: FORCE
	$(call stamp,$(SOURCE_FILES) $(T4_PATCHES))
$(T4_SRC)/applied: $(T4_BUILD)/stamps/apply
	rm -rf $(T4_SRC)
	mkdir -p $(T4_SRC)
	cp -r rtl tb $(T4_SRC)/
	$(call apply_patches,$(T4_SRC),$(T4_PATCHES))
	touch $@

# Packages first, since the sources form one compilation unit
RTL_ALL := $(sort $(shell find rtl -name '*.sv'))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))

# T4's RTL is the released RTL and the files that its patches add, packages first
PATCHED_RTL = $(sort $(RTL_ALL) $(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' $(2)))
SOURCE_ORDER = $(addprefix $(1)/,$(filter %_pkg.sv,$(2)) $(filter-out %_pkg.sv,$(2)))
T4_RTL := $(call SOURCE_ORDER,$(T4_SRC),$(call PATCHED_RTL,,$(T4_PATCHES)))


# ---------------------------------------------------------------------------------------------
# Physical flow: synthesis, floorplan and placement of the partition, then of the top
# ---------------------------------------------------------------------------------------------

# The product that the flow, the counts and the own checks build: release 1.2 by default, or T4
# with PRODUCT=t4, in flow variant t4 from its patched copy and the level settings in t4/flow/,
# into build/t4/. make t4-TARGET makes TARGET of T4.
PRODUCT ?= release
ifeq ($(PRODUCT),t4)
PRODUCT_BUILD := $(T4_BUILD)
RTL := $(T4_RTL)
LEVEL_CONFIG_DIR := t4/flow
FLOW_VARIANT := t4
SIGNOFF_SUFFIX := _t4
else
PRODUCT_BUILD := $(BUILD)
LEVEL_CONFIG_DIR := flow
FLOW_VARIANT := base
SIGNOFF_SUFFIX :=
endif

.PHONY: t4-%
t4-%: $(T4_SRC)/applied
	$(MAKE) --no-print-directory PRODUCT=t4 $*

FLOW_BUILD := $(PRODUCT_BUILD)/flow
# A product's own settings files of a level, beside the released ones: $(call PRODUCT_FILES,level,patterns)
PRODUCT_FILES = $(if $(filter-out flow,$(LEVEL_CONFIG_DIR)),$(wildcard $(addprefix $(LEVEL_CONFIG_DIR)/$(1)/,$(2))))
CONSTRAINTS := $(wildcard constraints/*.sdc)
PARTITION := sync_branch
TOP := anabatic_sync

.PHONY: synth floorplan place abstract
synth: $(foreach level,$(PARTITION) $(TOP),synth-$(level))
floorplan: $(foreach level,$(PARTITION) $(TOP),floorplan-$(level))
place: $(foreach level,$(PARTITION) $(TOP),place-$(level))
abstract: abstract-$(PARTITION)

# Partition abstract, read by the top's synthesis and layout
ABSTRACT := $(FLOW_BUILD)/$(PARTITION)/abstract
ABSTRACT_FILES := $(ABSTRACT)/$(PARTITION).lef $(foreach corner,slow typ fast,$(ABSTRACT)/$(PARTITION)_$(corner).lib)

# Synthesis
# A level's stages read only that level's constraints
LEVEL_CONSTRAINTS = constraints/common.sdc $(wildcard constraints/$(1).*.sdc)
SYNTH_INPUTS = $(RTL) $(call LEVEL_CONSTRAINTS,$(1)) tools/synth.tcl tools/tools.mk
$(FLOW_BUILD)/$(PARTITION)/stamps/synth: FORCE
	$(call stamp,$(call SYNTH_INPUTS,$(PARTITION)),$(SYNTH_DONT_USE) $(SYNTH_STD_LIB) $(SYNTH_MACRO_LIBS) $(SYNTH_KEEP_HIERARCHY) $(SYNTH_PARAMETERS))
$(FLOW_BUILD)/$(TOP)/stamps/synth: $(ABSTRACT_FILES) FORCE
	$(call stamp,$(call SYNTH_INPUTS,$(TOP)) $(ABSTRACT_FILES),$(SYNTH_DONT_USE) $(SYNTH_STD_LIB) $(SYNTH_MACRO_LIBS) $(SYNTH_KEEP_HIERARCHY) $(SYNTH_PARAMETERS))

$(FLOW_BUILD)/$(PARTITION)/synth/$(PARTITION).v: $(FLOW_BUILD)/$(PARTITION)/stamps/synth
	$(call synthesize,$(PARTITION),$(@D),$(RTL),constraints/$(PARTITION).func.sdc)
$(FLOW_BUILD)/$(TOP)/synth/$(TOP).v: $(FLOW_BUILD)/$(TOP)/stamps/synth
	$(call synthesize,$(TOP),$(@D),$(RTL),constraints/$(TOP).func.sdc,$(ABSTRACT)/$(PARTITION)_slow.lib,$(ABSTRACT)/$(PARTITION).lef,$(PARTITION))

# Floorplan, from the netlist to the power grid, with the scan flip-flops swapped in
FLOORPLAN_INPUTS = $(wildcard flow/*.tcl flow/$(1)/*.tcl) flow/common.mk flow/$(1)/config.mk $(call PRODUCT_FILES,$(1),pins.tcl config.mk outline.mk) \
    $(call LEVEL_CONSTRAINTS,$(1)) $(FLOW_BUILD)/$(1)/synth/$(1).v
RESULTS = $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/synth/cell_count.txt
	cat $$<
$(FLOW_BUILD)/$(1)/synth/cell_count.txt: $(FLOW_BUILD)/$(1)/synth/$(1).v $(5)
	$(PYTHON) flow/count_cells.py $$^ > $$@
floorplan-$(1): $(call RESULTS,$(1))/2_floorplan.odb
place-$(1): $(FLOW_BUILD)/$(1)/$(1).placed.def $(FLOW_BUILD)/$(1)/$(1).placed.png \
            $(FLOW_BUILD)/$(1)/reports/place_timing.txt $(FLOW_BUILD)/$(1)/synth/cell_count.txt

$(FLOW_BUILD)/$(1)/stamps/floorplan: $(FLOW_BUILD)/$(1)/synth/$(1).v $(2) FORCE
	$$(call stamp,$(call FLOORPLAN_INPUTS,$(1)) $(2))
$(call RESULTS,$(1))/2_floorplan.odb: $(FLOW_BUILD)/$(1)/stamps/floorplan
	mkdir -p $(call RESULTS,$(1))
	echo "source $(abspath constraints/$(1).func.sdc)" > $(FLOW_BUILD)/$(1)/synth/$(1).flow.sdc
	cp $(FLOW_BUILD)/$(1)/synth/$(1).v $(call RESULTS,$(1))/1_2_yosys.v
	cp $(FLOW_BUILD)/$(1)/synth/$(1).flow.sdc $(call RESULTS,$(1))/1_2_yosys.sdc
	$(call orfs,$(1),$(FLOW_BUILD)/$(1),do-1_synth do-floorplan)

# Placement, with the scan chains stitched after the first global placement
$(FLOW_BUILD)/$(1)/stamps/place: $(FLOW_BUILD)/$(1)/stamps/floorplan FORCE
	$$(call stamp,$$< flow/place.mk flow/$(1)/place.mk flow/scan_stitch.tcl)
$(call RESULTS,$(1))/3_place.odb: $(FLOW_BUILD)/$(1)/stamps/place $(call RESULTS,$(1))/2_floorplan.odb
	$(call orfs,$(1),$(FLOW_BUILD)/$(1),do-place)

$(FLOW_BUILD)/$(1)/$(1).placed.def: $(call RESULTS,$(1))/3_place.odb
	$(call pnr_script,flow/write_def.tcl,$(FLOW_BUILD)/$(1)/write_def.log,ODB=$$< DEF=$$@)
$(FLOW_BUILD)/$(1)/$(1).placed.png: $(FLOW_BUILD)/$(1)/$(1).placed.def
	$(call picture,flow/picture.tcl,$(FLOW_BUILD)/$(1)/picture.log,DEF=$$< PNG=$$@ LEFS="$(3)")
$(FLOW_BUILD)/$(1)/reports/place_timing.txt: $(call RESULTS,$(1))/3_place.odb
	mkdir -p $$(@D)
	$(call pnr_script,flow/report_timing.tcl,$(FLOW_BUILD)/$(1)/reports/place_timing_shift.log,ODB=$$< REPORT=$(FLOW_BUILD)/$(1)/reports/place_timing_shift.txt LIBS="$(4)" SDC=$(abspath constraints/$(1).shift.sdc))
	$(call pnr_script,flow/report_timing.tcl,$(FLOW_BUILD)/$(1)/reports/place_timing.log,ODB=$$< REPORT=$$@ LIBS="$(4)" SDC=$(abspath constraints/$(1).func.sdc))
	head -8 $$@
endef

KIT_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach cell,$(SRAM_CELLS),$(SRAM_KIT_DIR)/lef/$(cell).lef)
SLOW_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach cell,$(SRAM_CELLS),$(SRAM_KIT_DIR)/lib/$(cell)_slow_1p08V_125C.lib)

$(eval $(call level_rules,$(PARTITION),,$(KIT_LEFS) $(SRAM_LEFS),$(SLOW_LIBS)))
$(eval $(call level_rules,$(TOP),$(ABSTRACT_FILES),$(KIT_LEFS) $(SRAM_LEFS) $(abspath $(ABSTRACT)/$(PARTITION).lef),$(SLOW_LIBS) $(abspath $(ABSTRACT)/$(PARTITION)_slow.lib),$(FLOW_BUILD)/$(PARTITION)/synth/$(PARTITION).v))

# Partition abstract from the routed partition, with its extracted wires: each corner, the typical
# one for sign-off too, in a session of its own, from constraints without the driving cells, which
# would be counted into every arc. The top's GDS takes in the partition's.
.PHONY: abstract-$(PARTITION)
abstract-$(PARTITION): $(ABSTRACT_FILES) $(ABSTRACT)/$(PARTITION).gds
$(ABSTRACT_FILES) &: $(call RESULTS,$(PARTITION))/6_final.odb
	mkdir -p $(ABSTRACT)
	grep -v set_driving_cell $(call RESULTS,$(PARTITION))/6_final.sdc > $(ABSTRACT)/$(PARTITION).abstract.sdc
	$(call pnr_script,flow/abstract.tcl,$(ABSTRACT)/slow.log,DESIGN=$(PARTITION) ODB=$< SPEF=$(abspath $(call RESULTS,$(PARTITION))/6_final.spef) CORNER=slow LIBS="$(SLOW_LIBS)" SDC=$(abspath $(ABSTRACT)/$(PARTITION).abstract.sdc) OUT=$(abspath $(ABSTRACT)))
	$(call pnr_script,flow/abstract.tcl,$(ABSTRACT)/typ.log,DESIGN=$(PARTITION) ODB=$< SPEF=$(abspath $(call RESULTS,$(PARTITION))/6_final.spef) CORNER=typ LIBS="$(TYP_LIBS)" SDC=$(abspath $(ABSTRACT)/$(PARTITION).abstract.sdc) OUT=$(abspath $(ABSTRACT)))
	$(call pnr_script,flow/abstract.tcl,$(ABSTRACT)/fast.log,DESIGN=$(PARTITION) ODB=$< SPEF=$(abspath $(call RESULTS,$(PARTITION))/6_final.spef) CORNER=fast LIBS="$(FAST_LIBS)" SDC=$(abspath $(ABSTRACT)/$(PARTITION).abstract.sdc) OUT=$(abspath $(ABSTRACT)) LEF=1)
$(ABSTRACT)/$(PARTITION).gds: $(call RESULTS,$(PARTITION))/6_final.gds
	mkdir -p $(@D)
	cp $< $@

TYP_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach cell,$(SRAM_CELLS),$(SRAM_KIT_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
FAST_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach cell,$(SRAM_CELLS),$(SRAM_KIT_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)

# Floorplan and scan targets of the placed levels
CHECK_LEFS = $(foreach lef,$(KIT_LEFS) $(SRAM_LEFS) $(ABSTRACT)/$(PARTITION).lef,--lef $(lef))
PLACED_PARTITION := $(FLOW_BUILD)/$(PARTITION)/$(PARTITION).placed.def
PLACED_TOP := $(FLOW_BUILD)/$(TOP)/$(TOP).placed.def
.PHONY: check-floorplan check-floorplan-case
# A product's own settings files override the level's
CHECK_SETTINGS = $(foreach file,$(wildcard $(LEVEL_CONFIG_DIR)/$(1)/outline.mk),--settings $(file))
check-floorplan: $(PLACED_PARTITION) $(PLACED_TOP)
	$(PYTHON) scripts/check_floorplan.py --level $(PARTITION) $(CHECK_LEFS) $(call CHECK_SETTINGS,$(PARTITION)) $(PLACED_PARTITION)
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) $(CHECK_LEFS) $(call CHECK_SETTINGS,$(TOP)) --partition-def $(PLACED_PARTITION) $(PLACED_TOP)

# The check must fail on a partition whose front-end pin was moved to the east edge
check-floorplan-case: $(PLACED_PARTITION)
	mkdir -p $(FLOW_BUILD)/cases
	$(PYTHON) tests/cases/floorplan_pin_moved/make_case.py $< $(FLOW_BUILD)/cases/pin_moved.def
	! $(PYTHON) scripts/check_floorplan.py --level $(PARTITION) $(CHECK_LEFS) $(FLOW_BUILD)/cases/pin_moved.def \
	    > $(FLOW_BUILD)/cases/pin_moved.log
	grep 'FAIL  pins on their planned edges: fe_i\[0\] on E' $(FLOW_BUILD)/cases/pin_moved.log


# ---------------------------------------------------------------------------------------------
# Further stages
# ---------------------------------------------------------------------------------------------

# Clock tree, routing and the final views of each level. These stages read their settings from
# the level's layout.mk, which takes in its config.mk, so that a change of them never reruns the
# placement; the later DESIGN_CONFIG on the flow's command line wins.
# The partition's stages use the shared scripts alone; the top's also its trunks and routing hooks
CTS_FILES := flow/cts.mk flow/cts/post_cts.tcl flow/cts/balance.tcl
ROUTE_FILES := flow/route.mk
TOP_CTS_FILES := $(wildcard flow/cts/*.tcl) flow/route/layer_rc.tcl
TOP_ROUTE_FILES := $(wildcard flow/route/*.tcl) tools/post_route.tcl
LAYOUT_CONFIG = DESIGN_CONFIG=$(abspath $(LEVEL_CONFIG_DIR)/$(1)/layout.mk)
FINAL = $(FLOW_BUILD)/$(1)/final

define stage_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(call RESULTS,$(1))/4_cts.odb
grt-$(1): $(call RESULTS,$(1))/5_1_grt.odb
route-$(1): $(call RESULTS,$(1))/5_2_route.odb
final-$(1): $(foreach view,def gds v spef sdc png,$(call FINAL,$(1))/$(1).$(view))

# Clock tree and the repair behind it
$(FLOW_BUILD)/$(1)/stamps/cts: $(FLOW_BUILD)/$(1)/stamps/place FORCE
	$$(call stamp,$$< flow/$(1)/layout.mk $(call PRODUCT_FILES,$(1),layout.mk outline.mk post_cts.tcl) $(CTS_FILES) $(4) $(call LEVEL_CONSTRAINTS,$(1)))
$(call RESULTS,$(1))/4_cts.odb: $(FLOW_BUILD)/$(1)/stamps/cts $(call RESULTS,$(1))/3_place.odb
	$(call orfs,$(1),$(FLOW_BUILD)/$(1),$(call LAYOUT_CONFIG,$(1)) do-cts)

# Global routing with antenna repair, then detailed routing
$(FLOW_BUILD)/$(1)/stamps/grt: $(FLOW_BUILD)/$(1)/stamps/cts FORCE
	$$(call stamp,$$< $(ROUTE_FILES) $(5))
$(call RESULTS,$(1))/5_1_grt.odb: $(FLOW_BUILD)/$(1)/stamps/grt $(call RESULTS,$(1))/4_cts.odb
	$(call orfs,$(1),$(FLOW_BUILD)/$(1),$(call LAYOUT_CONFIG,$(1)) do-5_1_grt)
$(call RESULTS,$(1))/5_2_route.odb: $(call RESULTS,$(1))/5_1_grt.odb
	$(call orfs,$(1),$(FLOW_BUILD)/$(1),$(call LAYOUT_CONFIG,$(1)) do-5_2_route)

# Fill, the final database with its DEF, netlist and parasitics, and the GDS
$(call RESULTS,$(1))/5_route.odb: $(call RESULTS,$(1))/5_2_route.odb
	$(call orfs,$(1),$(FLOW_BUILD)/$(1),$(call LAYOUT_CONFIG,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc)
$(call RESULTS,$(1))/6_final.odb: $(call RESULTS,$(1))/5_route.odb
	$(call orfs,$(1),$(FLOW_BUILD)/$(1),$(call LAYOUT_CONFIG,$(1)) do-finish)
$(call RESULTS,$(1))/6_final.gds: $(call RESULTS,$(1))/6_final.odb $(2)
	$(call orfs,$(1),$(FLOW_BUILD)/$(1),$(call LAYOUT_CONFIG,$(1)) do-gds)

$(call FINAL,$(1))/$(1).def: $(call RESULTS,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(call RESULTS,$(1))/6_final.def $$@
$(call FINAL,$(1))/$(1).v: $(call RESULTS,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(call RESULTS,$(1))/6_final.v $$@
$(call FINAL,$(1))/$(1).spef $(call FINAL,$(1))/$(1).sdc &: $(call RESULTS,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $(call RESULTS,$(1))/6_final.spef $(call FINAL,$(1))/$(1).spef
	cp $(call RESULTS,$(1))/6_final.sdc $(call FINAL,$(1))/$(1).sdc
$(call FINAL,$(1))/$(1).gds: $(call RESULTS,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@
$(call FINAL,$(1))/$(1).png: $(call FINAL,$(1))/$(1).def
	$(call picture,flow/picture.tcl,$(call FINAL,$(1))/picture.log,DEF=$$< PNG=$$@ LEFS="$(3)")
endef

$(eval $(call stage_rules,$(PARTITION),,$(KIT_LEFS) $(SRAM_LEFS)))
$(eval $(call stage_rules,$(TOP),$(ABSTRACT)/$(PARTITION).gds,$(KIT_LEFS) $(SRAM_LEFS) $(abspath $(ABSTRACT)/$(PARTITION).lef),$(TOP_CTS_FILES),$(TOP_ROUTE_FILES)))

# Hand-off views of both levels. They are collected from the build and never remake the layout:
# the flow's database, GDS and DEF, and the netlist and the parasitics of the slow, typical and fast
# corners that the whole sign-off run exported from that DEF and extracted and timed, so make
# signoff must have run on this layout first, as for the crossing and clock tree reports. Each
# mode's constraints are written afresh from a timing session of that netlist with both corners'
# parasitics, with the budgets as numbers and the exceptions with their written reasons. The
# partition's abstract is the one the top was built with; the top's is written here from its final
# database, each corner in a session of its own. The scan chain list gives each chain's scan_in bit,
# clock and length, from the stitch report.
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

ifeq ($(PRODUCT),t4)
# T4's views go to a folder of their own beside release 1.2's: both levels as T4's flow built
# them, with their sign-off runs and T4's own timing reports
HANDOFF := $(BUILD)/handoff-t4
HANDOFF_RESULTS = $(call RESULTS,$(1))
HANDOFF_FINAL = $(call FINAL,$(1))
HANDOFF_SIGNOFF = $(SIGNOFF_BUILD)/$(1)$(SIGNOFF_SUFFIX)
HANDOFF_CHAINS = $(call CHAIN_REPORT,$(1))
HANDOFF_TIMING = $(TIMING_BUILD)
HANDOFF_CROSSING = $(CROSSING_REPORT)
else
# The release: both levels as the flow built them, with their sign-off runs and timing reports
HANDOFF := $(BUILD)/handoff
HANDOFF_RESULTS = $(call RESULTS,$(1))
HANDOFF_FINAL = $(call FINAL,$(1))
HANDOFF_SIGNOFF = $(SIGNOFF_BUILD)/$(1)
HANDOFF_CHAINS = $(call CHAIN_REPORT,$(1))
HANDOFF_TIMING = $(TIMING_BUILD)
HANDOFF_CROSSING = $(CROSSING_REPORT)
endif
HANDOFF_LOGS := $(HANDOFF)/logs

# $(call require_newer,file,reference,what to run), a line of its own
define require_newer
test -f $(1) && ! test $(1) -ot $(2) || { echo "$(1) is missing or older than $(2): $(3)"; exit 1; }

endef

# Views that must be at least as new as the layout they come from
define handoff_inputs
$(foreach level,$(PARTITION) $(TOP),\
    $(foreach view,def gds,$(call require_newer,$(call HANDOFF_FINAL,$(level))/$(level).$(view),$(call HANDOFF_RESULTS,$(level))/6_final.odb,run the flow first))\
    $(foreach view,layout/final.v $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef),\
        $(call require_newer,$(call HANDOFF_SIGNOFF,$(level))/$(view),$(call HANDOFF_FINAL,$(level))/$(level).def,run make signoff first)))
$(foreach view,$(ABSTRACT_FILES),$(call require_newer,$(view),$(call RESULTS,$(PARTITION))/6_final.odb,run the flow first))
$(foreach report,$(HANDOFF_CROSSING) $(HANDOFF_TIMING)/clock_tree_$(TOP)_slow.txt $(HANDOFF_TIMING)/clock_tree_$(TOP)_fast.txt,\
    $(call require_newer,$(report),$(call HANDOFF_FINAL,$(TOP))/$(TOP).def,run make signoff first))
endef

# $(call handoff_level,level)
define handoff_level
mkdir -p $(HANDOFF)/$(1)
cp $(call HANDOFF_RESULTS,$(1))/6_final.odb $(HANDOFF)/$(1)/$(1).odb
cp $(foreach view,gds def,$(call HANDOFF_FINAL,$(1))/$(1).$(view)) $(HANDOFF)/$(1)/
cp $(call HANDOFF_SIGNOFF,$(1))/layout/final.v $(HANDOFF)/$(1)/$(1).v
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))
awk '{ print $$2, $$3, $$4 }' $(call HANDOFF_CHAINS,$(1)) > $(HANDOFF)/$(1)/$(1).scan_chains.txt
endef

# $(call handoff_spef,level,corner), a line of its own
define handoff_spef
cp $(call HANDOFF_SIGNOFF,$(1))/parasitics/$(2).spef $(HANDOFF)/$(1)/$(1).$(2).spef

endef

# $(call top_abstract,corner,libraries,extra variables)
define top_abstract
$(call pnr_script,flow/abstract.tcl,$(HANDOFF_LOGS)/abstract_$(1).log,DESIGN=$(TOP) ODB=$(call HANDOFF_RESULTS,$(TOP))/6_final.odb SPEF=$(abspath $(call HANDOFF_RESULTS,$(TOP))/6_final.spef) CORNER=$(1) LIBS="$(2)" SDC=$(abspath $(HANDOFF_LOGS)/$(TOP).abstract.sdc) OUT=$(abspath $(HANDOFF)/$(TOP)) $(3))
endef

# $(call handoff_sdc,level,mode,LEFs,slow libraries,fast libraries), a line of its own
define handoff_sdc
$(call pnr_script,scripts/write_handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc_$(1)_$(2).log,DESIGN=$(1) MODE=$(2) LEFS="$(3)" LIBS_SLOW="$(4)" LIBS_FAST="$(5)" NETLIST=$(abspath $(HANDOFF)/$(1)/$(1).v) SPEF_SLOW=$(abspath $(HANDOFF)/$(1)/$(1).slow_1p08V_125C.spef) SPEF_FAST=$(abspath $(HANDOFF)/$(1)/$(1).fast_1p32V_m40C.spef) SDC=$(abspath constraints/$(1).$(2).sdc) OUT=$(abspath $(HANDOFF)/$(1)/$(1).$(2).sdc))

endef

HANDOFF_PARTITION_VIEWS = $(HANDOFF)/$(PARTITION)/$(PARTITION).lef
HANDOFF_PARTITION_LIB = $(HANDOFF)/$(PARTITION)/$(PARTITION)_$(1).lib

.PHONY: handoff
handoff: private FLOW_THREADS := 4
handoff:
	$(handoff_inputs)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_level,$(PARTITION))
	$(call handoff_level,$(TOP))
	cp $(ABSTRACT_FILES) $(HANDOFF)/$(PARTITION)/
	grep -v set_driving_cell $(call HANDOFF_RESULTS,$(TOP))/6_final.sdc > $(HANDOFF_LOGS)/$(TOP).abstract.sdc
	$(call top_abstract,slow,$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call HANDOFF_PARTITION_LIB,slow))
	$(call top_abstract,typ,$(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call HANDOFF_PARTITION_LIB,typ))
	$(call top_abstract,fast,$(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call HANDOFF_PARTITION_LIB,fast),LEF=1)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(PARTITION),$(mode),$(KIT_LEFS) $(SRAM_LEFS),$(SLOW_LIBS),$(FAST_LIBS)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(TOP),$(mode),$(KIT_LEFS) $(SRAM_LEFS) $(abspath $(HANDOFF_PARTITION_VIEWS)),\
	    $(SLOW_LIBS) $(abspath $(call HANDOFF_PARTITION_LIB,slow)),$(FAST_LIBS) $(abspath $(call HANDOFF_PARTITION_LIB,fast))))
	cp $(HANDOFF_CROSSING) $(HANDOFF)/
	cp $(HANDOFF_TIMING)/clock_tree_$(TOP)_slow.txt $(HANDOFF_TIMING)/clock_tree_$(TOP)_fast.txt $(HANDOFF)/
	cd $(HANDOFF) && find . -type f ! -path './logs/*' ! -name MANIFEST.sha256 | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256
	ls -l $(HANDOFF) $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP)

# Read-back of the hand-off views, each level, mode and corner in a fresh session: the partition
# alone, and the top's netlist on the partition's LEF and timing view. It runs in the timer that
# sign-off runs, since the place and route tool warns on every read of the partition's timing
# model into the top, which a check for silent reads cannot tell from a real fault. A session
# fails on any warning while the views are read, a link error, an unconstrained endpoint, a port
# that no constraint times, or a negative slack. The sessions are targets of their own, so make -j4
# runs them together.
HANDOFF_CHECK := $(HANDOFF)/readback
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_CHECK_LEFS = $(KIT_LEFS) $(SRAM_LEFS) $(if $(filter $(TOP),$(1)),$(HANDOFF_PARTITION_VIEWS))
HANDOFF_CHECK_LIBS = $(call CORNER_LIBS,$(2)) $(if $(filter $(TOP),$(1)),$(call HANDOFF_PARTITION_LIB,$(2)))

# $(call handoff_read,level,mode,corner,sdc,log)
define handoff_read
DESIGN=$(1) MODE=$(2) CORNER=$(call CORNER_NAME,$(3)) LEFS="$(call HANDOFF_CHECK_LEFS,$(1))" \
LIBS="$(call HANDOFF_CHECK_LIBS,$(1),$(3))" NETLIST=$(HANDOFF)/$(1)/$(1).v \
SPEF=$(HANDOFF)/$(1)/$(1).$(call CORNER_NAME,$(3)).spef SDC=$(4) $(if $(filter $(TOP),$(1)),SLACK_PORTS=div_sync) \
$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/handoff_check.tcl > $(5) 2>&1
endef

define handoff_check_rule
.PHONY: handoff-check-$(1)-$(2)-$(3)
handoff-check-$(1)-$(2)-$(3):
	mkdir -p $(HANDOFF_CHECK)
	$$(call handoff_read,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1).$(2).sdc,$(HANDOFF_CHECK)/$(1)_$(2)_$(3).log) \
	    || { grep -m 40 -E '^(FAIL|READBACK)' $(HANDOFF_CHECK)/$(1)_$(2)_$(3).log || tail -20 $(HANDOFF_CHECK)/$(1)_$(2)_$(3).log; exit 1; }
	grep '^READBACK' $(HANDOFF_CHECK)/$(1)_$(2)_$(3).log
endef
$(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
    $(eval $(call handoff_check_rule,$(level),$(mode),$(corner))))))

HANDOFF_CHECK_SESSIONS := $(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(level)_$(mode)_$(corner))))
.PHONY: handoff-check handoff-check-case
handoff-check: $(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CHECK_CORNERS),handoff-check-$(level)-$(mode)-$(corner))))
	cat $(foreach session,$(HANDOFF_CHECK_SESSIONS),$(HANDOFF_CHECK)/$(session).log) | grep '^READBACK' > $(HANDOFF_CHECK)/readback.txt
	cat $(foreach session,$(HANDOFF_CHECK_SESSIONS),$(HANDOFF_CHECK)/$(session).log) | grep -E '^(REFERENCE|PORT)' > $(HANDOFF_CHECK)/references.txt
	cat $(HANDOFF_CHECK)/readback.txt

# The read-back must fail on a partition constraint file whose fe_i[3] budget names a port that
# does not exist (fe_i[13]), on both the unmatched port and the untimed one
handoff-check-case:
	mkdir -p $(HANDOFF_CHECK)/case
	sed 's/fe_i\[3\]/fe_i[13]/g' $(HANDOFF)/$(PARTITION)/$(PARTITION).func.sdc > $(HANDOFF_CHECK)/case/port_renamed.sdc
	! $(call handoff_read,$(PARTITION),func,slow,$(HANDOFF_CHECK)/case/port_renamed.sdc,$(HANDOFF_CHECK)/case/port_renamed.log)
	grep -m 1 '^FAIL .*read_sdc: .*fe_i\[13\]' $(HANDOFF_CHECK)/case/port_renamed.log
	grep '^FAIL .*check_setup -no_input_delay: fe_i\[3\] reaches no timed path' $(HANDOFF_CHECK)/case/port_renamed.log
	grep '^READBACK .* FAIL$$' $(HANDOFF_CHECK)/case/port_renamed.log

# Own timing checks of the final layouts. They read the netlists and the corner's parasitics that
# the whole sign-off runs exported and extracted, the top flat with its partitions under their
# instances, one corner a session. They fail where those runs have not been made.
SIGNOFF_BUILD := $(BUILD)/signoff
TIMING_BUILD := $(PRODUCT_BUILD)/checks/timing
CLOCK_CLOCKS := clk_core clk_half clk_qtr
PARTITION_INSTANCES := u_branch0 u_branch1 u_branch2 u_branch3
PARTITION_FINAL = $(call FINAL,$(PARTITION))/$(PARTITION)
TOP_FINAL = $(call FINAL,$(TOP))/$(TOP)
CORNER_LIBS = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))
CORNER_NAME = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
SIGNOFF_NETLIST = $(SIGNOFF_BUILD)/$(1)$(SIGNOFF_SUFFIX)/layout/final.v
SIGNOFF_SPEF = $(SIGNOFF_BUILD)/$(1)$(SIGNOFF_SUFFIX)/parasitics/$(call CORNER_NAME,$(2)).spef
PARTITION_SPEFS = . $(abspath $(call SIGNOFF_SPEF,$(PARTITION),$(1)))
TOP_SPEFS = . $(abspath $(call SIGNOFF_SPEF,$(TOP),$(1))) \
    $(foreach instance,$(PARTITION_INSTANCES),$(instance) $(abspath $(call SIGNOFF_SPEF,$(PARTITION),$(1))))
TOP_NETLISTS := $(call SIGNOFF_NETLIST,$(TOP)) $(call SIGNOFF_NETLIST,$(PARTITION))

# Clock trees at both corners, the partition alone and the top flat: insertion of the synchronous
# clocks at most 5.1 ns, 2.6 ns of it inside a partition, 0.8 ns of skew within each clock, and the
# top's own registers within 0.4 ns of the partitions' registers
PARTITION_INSERTION_NS := 2.6
BLOCK_INSERTION_NS := 5.1
CLOCK_SKEW_NS := 0.8
LEVEL_OFFSET_NS := 0.4

# $(call clock_check,design,corner,netlists,spefs,insertion,report,extra variables)
define clock_check
$(call pnr_script,scripts/clock_tree.tcl,$(basename $(6)).log,DESIGN=$(1) CORNER=$(2) LIBS="$(call CORNER_LIBS,$(2))" NETLISTS="$(abspath $(3))" SDC=$(abspath constraints/$(1).func.sdc) SPEFS="$(4)" CLOCKS="$(CLOCK_CLOCKS)" ROOT_REGISTERS="u_clock_divider.*" MAX_INSERTION_NS=$(5) MAX_SKEW_NS=$(CLOCK_SKEW_NS) REPORT=$(6) $(7))
endef

.PHONY: check-clocks check-clocks-case check-utilization check-utilization-case
check-clocks: private FLOW_THREADS := 4
check-clocks:
	mkdir -p $(TIMING_BUILD)
	$(call clock_check,$(PARTITION),slow,$(call SIGNOFF_NETLIST,$(PARTITION)),$(call PARTITION_SPEFS,slow),$(PARTITION_INSERTION_NS),$(abspath $(TIMING_BUILD)/clock_tree_$(PARTITION)_slow.txt))
	$(call clock_check,$(PARTITION),fast,$(call SIGNOFF_NETLIST,$(PARTITION)),$(call PARTITION_SPEFS,fast),$(PARTITION_INSERTION_NS),$(abspath $(TIMING_BUILD)/clock_tree_$(PARTITION)_fast.txt))
	$(call clock_check,$(TOP),slow,$(TOP_NETLISTS),$(call TOP_SPEFS,slow),$(BLOCK_INSERTION_NS),$(abspath $(TIMING_BUILD)/clock_tree_$(TOP)_slow.txt),LEVEL_OFFSET_NS=$(LEVEL_OFFSET_NS))
	$(call clock_check,$(TOP),fast,$(TOP_NETLISTS),$(call TOP_SPEFS,fast),$(BLOCK_INSERTION_NS),$(abspath $(TIMING_BUILD)/clock_tree_$(TOP)_fast.txt),LEVEL_OFFSET_NS=$(LEVEL_OFFSET_NS))

# The check must fail on a partition whose clk_half leaf net has a detour
check-clocks-case:
	mkdir -p $(TIMING_BUILD)/cases
	$(PYTHON) tests/cases/clock_leaf_detour/make_case.py $(call SIGNOFF_SPEF,$(PARTITION),slow) $(TIMING_BUILD)/cases/leaf_detour.spef
	! $(call clock_check,$(PARTITION),slow,$(call SIGNOFF_NETLIST,$(PARTITION)),. $(abspath $(TIMING_BUILD)/cases/leaf_detour.spef),$(PARTITION_INSERTION_NS),$(abspath $(TIMING_BUILD)/cases/leaf_detour.txt))
	grep -E '^clk_half .* FAIL$$' $(TIMING_BUILD)/cases/leaf_detour.txt

# Flat timing of the top with its partitions, both modes and corners, and the crossing report of
# the functional mode. Each mode and corner is a session of its own, so make -j4 runs them together.
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
CROSSING_REPORT := $(TIMING_BUILD)/crossing_report.txt

# $(call flat_timing,mode,corner,netlists,spefs,report,extra variables)
define flat_timing
$(call pnr_script,scripts/flat_timing.tcl,$(basename $(5)).log,DESIGN=$(TOP) MODE=$(1) CORNER=$(call CORNER_NAME,$(2)) LIBS="$(call CORNER_LIBS,$(2))" NETLISTS="$(abspath $(3))" SDC=$(abspath constraints/$(TOP).$(1).sdc) SPEFS="$(4)" ROOT_REGISTERS="u_clock_divider.*" MAX_SKEW_NS=$(CLOCK_SKEW_NS) REPORT=$(abspath $(5)) $(if $(filter func,$(1)),CLOCKS="$(CLOCK_CLOCKS)") $(6))
endef

define flat_rule
.PHONY: flat-$(1)-$(2)
flat-$(1)-$(2): private FLOW_THREADS := 3
flat-$(1)-$(2):
	mkdir -p $(TIMING_BUILD)
	$$(call flat_timing,$(1),$(2),$(TOP_NETLISTS),$$(call TOP_SPEFS,$(2)),$(TIMING_BUILD)/flat_$(1)_$(2).txt)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

# The crossing report reads the functional mode's flat reports, so that a slack missed elsewhere
# does not keep it from being written: run flat-timing first (make -k flat-timing).
.PHONY: flat-timing crossing-report
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

crossing-report:
	$(PYTHON) scripts/crossing_report.py --max-spread $(CLOCK_SKEW_NS) --out $(CROSSING_REPORT) \
	    $(call CORNER_NAME,slow)=$(TIMING_BUILD)/flat_func_slow.txt $(call CORNER_NAME,fast)=$(TIMING_BUILD)/flat_func_fast.txt

# The flat timing must fail, on the crossings of clk_half, when every clk_half leaf net of one
# partition has a detour
FLAT_CASE_SPEFS = . $(abspath $(call SIGNOFF_SPEF,$(TOP),slow)) u_branch0 $(abspath $(TIMING_BUILD)/cases/half_late.spef) \
    $(foreach instance,$(filter-out u_branch0,$(PARTITION_INSTANCES)),$(instance) $(abspath $(call SIGNOFF_SPEF,$(PARTITION),slow)))
.PHONY: flat-timing-case
flat-timing-case: private FLOW_THREADS := 4
flat-timing-case:
	mkdir -p $(TIMING_BUILD)/cases
	$(PYTHON) tests/cases/clock_leaf_detour/make_case.py $(call SIGNOFF_SPEF,$(PARTITION),slow) $(TIMING_BUILD)/cases/half_late.spef all \
	    > $(TIMING_BUILD)/cases/half_late.txt
	! $(call flat_timing,func,slow,$(TOP_NETLISTS),$(FLAT_CASE_SPEFS),$(TIMING_BUILD)/cases/flat_half_late.txt)
	grep -E '^CROSSING clk_core +clk_half .*u_branch0/' $(TIMING_BUILD)/cases/flat_half_late.txt
	grep -E 'FAIL$$' $(TIMING_BUILD)/cases/flat_half_late.txt

check-utilization: $(PARTITION_FINAL).def $(TOP_FINAL).def
	$(PYTHON) scripts/utilization.py $(CHECK_LEFS) $(call CHECK_SETTINGS,$(TOP)) --partition-def $(PARTITION_FINAL).def $(TOP_FINAL).def

# The check must fail on a partition with half of its cells taken out
check-utilization-case: $(PARTITION_FINAL).def $(TOP_FINAL).def
	mkdir -p $(FLOW_BUILD)/cases
	$(PYTHON) tests/cases/utilization_sparse/make_case.py $(PARTITION_FINAL).def $(FLOW_BUILD)/cases/sparse.def
	! $(PYTHON) scripts/utilization.py $(CHECK_LEFS) $(call CHECK_SETTINGS,$(TOP)) --partition-def $(FLOW_BUILD)/cases/sparse.def $(TOP_FINAL).def \
	    > $(FLOW_BUILD)/cases/sparse.log
	grep 'FAIL  overall utilization' $(FLOW_BUILD)/cases/sparse.log

# Congestion maps: the global routes' use of each gcell against the capacity that the router was
# given (flow/fastroute.tcl, flow/route/top_global_route.tcl), with the partitions or SRAMs in grey
# and the edges of the last congestion report in white
REPORTS = $(FLOW_BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/$(FLOW_VARIANT)
TOP_ROUTE_ADJUST := Metal2=0.4,Metal3=0.25,Metal4=0.1,Metal5=0.1
PARTITION_ROUTE_ADJUST := Metal2=0.65,Metal3=0.5,Metal4=0.15,Metal5=0.15

# Layout pictures and congestion maps, redrawn from the routed layouts and committed with this
# target: the 8-tap product's for the README, T4's for its run records
PICTURES := $(if $(filter t4,$(PRODUCT)),runs/images/t4_,doc/images/)
.PHONY: pictures
pictures: $(PARTITION_FINAL).def $(TOP_FINAL).def
	mkdir -p $(dir $(PICTURES))
	$(call picture,flow/picture.tcl,$(FLOW_BUILD)/pictures_top.log,DEF=$(TOP_FINAL).def PNG=$(abspath $(PICTURES)anabatic_sync_routed.png) WIDTH=800 LEFS="$(KIT_LEFS) $(SRAM_LEFS) $(abspath $(ABSTRACT)/$(PARTITION).lef)")
	$(call picture,flow/picture.tcl,$(FLOW_BUILD)/pictures_partition.log,DEF=$(PARTITION_FINAL).def PNG=$(abspath $(PICTURES)sync_branch_routed.png) WIDTH=1200 LEFS="$(KIT_LEFS) $(SRAM_LEFS)")
	$(PYTHON) scripts/congestion_map.py --def $(TOP_FINAL).def --guide $(call RESULTS,$(TOP))/route.guide \
	    --report $(call REPORTS,$(TOP))/congestion_rerouted.rpt --lef $(ABSTRACT)/$(PARTITION).lef \
	    --adjust $(TOP_ROUTE_ADJUST) --png $(PICTURES)anabatic_sync_congestion.png
	$(PYTHON) scripts/congestion_map.py --def $(PARTITION_FINAL).def --guide $(call RESULTS,$(PARTITION))/route.guide \
	    --report $(call REPORTS,$(PARTITION))/congestion_post_recover_power.rpt $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	    --adjust $(PARTITION_ROUTE_ADJUST) --pixels 3 --png $(PICTURES)sync_branch_congestion.png

# Cells per unit, from a synthesis that keeps the hierarchy, at the chosen FARROW_TAPS and either
# side of it; these netlists serve the counts only. The settings are private, so that a stage of
# the flow that these targets wait for never inherits them.
COUNT_BUILD := $(PRODUCT_BUILD)/counts
COUNT_TAPS := $(if $(filter t4,$(PRODUCT)),4,7 8 9)
define count_rules
$(COUNT_BUILD)/taps$(1)/$(PARTITION).v: private export SYNTH_KEEP_HIERARCHY = 1
$(COUNT_BUILD)/taps$(1)/$(PARTITION).v: private export SYNTH_PARAMETERS = FARROW_TAPS=$(1)
$(COUNT_BUILD)/taps$(1)/$(PARTITION).v: $(RTL) $(CONSTRAINTS) tools/synth.tcl
	$$(call synthesize,$(PARTITION),$$(@D),$(RTL),constraints/$(PARTITION).func.sdc)
endef
$(foreach taps,$(COUNT_TAPS),$(eval $(call count_rules,$(taps))))

$(COUNT_BUILD)/top/$(TOP).v: private export SYNTH_KEEP_HIERARCHY = 1
$(COUNT_BUILD)/top/$(TOP).v: $(RTL) $(CONSTRAINTS) tools/synth.tcl $(ABSTRACT_FILES)
	$(call synthesize,$(TOP),$(@D),$(RTL),constraints/$(TOP).func.sdc,$(ABSTRACT)/$(PARTITION)_slow.lib,$(ABSTRACT)/$(PARTITION).lef,$(PARTITION))

.PHONY: count-units
count-units: private FLOW_THREADS = 4
count-units: $(foreach taps,$(COUNT_TAPS),$(COUNT_BUILD)/taps$(taps)/$(PARTITION).v) $(COUNT_BUILD)/top/$(TOP).v
	for taps in $(COUNT_TAPS); do echo "FARROW_TAPS = $$taps"; $(PYTHON) flow/count_cells.py $(COUNT_BUILD)/taps$$taps/$(PARTITION).v; done
	echo "top"; $(PYTHON) flow/count_cells.py $(COUNT_BUILD)/top/$(TOP).v

# ---------------------------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------------------------

.PHONY: ci test-model bench signoff release
ci:
	bash scripts/ci.sh

# Both levels to GDS, signoff run whole at each, and the own checks; outside CI
signoff:
	bash scripts/signoff.sh

# The full sign-off, sign-off's release bars at both levels, the hand-off views and their read-back
release:
	bash scripts/release.sh

test-model:
	$(PYTHON) -m pytest -q tests/model

bench:
	sh tb/run.sh

# The partition and top benches of every configuration at seeds SEED_FIRST to SEED_LAST, SEED_JOBS
# runs side by side; fails on any failing run. SEED_CONFIGS picks configurations.
SEED_FIRST ?= 1
SEED_LAST ?= 20
SEED_JOBS ?= 8
SEED_OUT ?= $(BUILD)/seeds
SEED_CONFIGS ?=
.PHONY: seed-sweep
seed-sweep: $(T4_SRC)/applied
	$(PYTHON) scripts/seed_sweep.py --out $(SEED_OUT) --first $(SEED_FIRST) --last $(SEED_LAST) \
	    --jobs $(SEED_JOBS) $(foreach config,$(SEED_CONFIGS),--config $(config))

# ---------------------------------------------------------------------------------------------
# Own checks: scan shift, four-state run after reset, equivalence of the layout netlists
# ---------------------------------------------------------------------------------------------

include tools/simulation.mk tools/equivalence.mk

CHECKS_BUILD := $(PRODUCT_BUILD)/checks
CHECK_THREADS := 3

# Netlists of the last stage that CI builds. They are written afresh each time and never remake
# the layout, so these checks fail where the flow has not run.
CHECK_STAGE := 6_final
CHECK_NETLIST = $(CHECKS_BUILD)/$(1)/$(1).$(CHECK_STAGE).v
CHAIN_REPORT = $(call REPORTS,$(1))/scan_chains.txt

define check_netlist_rule
$(call CHECK_NETLIST,$(1)): FLOW_THREADS := $(CHECK_THREADS)
$(call CHECK_NETLIST,$(1)): FORCE
	@test -f $(call RESULTS,$(1))/$(CHECK_STAGE).odb || { echo "no $(CHECK_STAGE) database of $(1): run the flow first"; exit 1; }
	mkdir -p $$(@D)
	$$(call pnr_script,scripts/scan/write_netlist.tcl,$$(@D)/write_netlist.log,ODB=$(call RESULTS,$(1))/$(CHECK_STAGE).odb NETLIST=$$(abspath $$@))
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call check_netlist_rule,$(level))))

# Scan flush of every chain in shift mode, the top's own chains with the partition as a stub
SRAM_MODELS := $(SRAM_KIT_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(foreach cell,$(SRAM_CELLS),$(SRAM_KIT_DIR)/verilog/$(cell).v)
SCAN_FLUSH = $(PYTHON) scripts/scan/scan_flush.py --threads $(CHECK_THREADS) \
    $(foreach lib,$(SYNTH_STD_LIB) $(SYNTH_MACRO_LIBS),--liberty $(lib)) --hold scan_en=1 --hold scan_mode=1
PARTITION_SHIFT = $(SCAN_FLUSH) --clock clk_core --clock clk_half --clock clk_qtr \
    --hold rst_core_n=1 --hold rst_half_n=1 --hold rst_qtr_n=1 $(foreach model,$(SRAM_MODELS),--model $(model)) \
    --stitch-report $(call CHAIN_REPORT,$(PARTITION))
TOP_SHIFT = $(SCAN_FLUSH) --clock clk_core --clock clk_cfg --hold rst_n=1 --hold rst_cfg_n=1 \
    --box $(call CHECK_NETLIST,$(PARTITION)) --stitch-report $(call CHAIN_REPORT,$(TOP))

.PHONY: scan-flush scan-flush-case
scan-flush: $(call CHECK_NETLIST,$(PARTITION)) $(call CHECK_NETLIST,$(TOP))
	$(PARTITION_SHIFT) --out $(CHECKS_BUILD)/scan/$(PARTITION) $(call CHECK_NETLIST,$(PARTITION))
	$(TOP_SHIFT) --out $(CHECKS_BUILD)/scan/$(TOP) $(call CHECK_NETLIST,$(TOP))

# The flush must fail on a partition whose chain 3 is cut in the middle, on that chain alone
scan-flush-case: $(call CHECK_NETLIST,$(PARTITION))
	mkdir -p $(CHECKS_BUILD)/cases
	$(PYTHON) tests/cases/scan_chain_cut/make_case.py $< $(call CHAIN_REPORT,$(PARTITION)) 3 $(CHECKS_BUILD)/cases/chain_cut.v
	! $(PARTITION_SHIFT) --out $(CHECKS_BUILD)/cases/chain_cut $(CHECKS_BUILD)/cases/chain_cut.v \
	    > $(CHECKS_BUILD)/cases/chain_cut.log
	grep '^FAIL  chain 3: after .* the chain reaches nothing' $(CHECKS_BUILD)/cases/chain_cut.log
	grep '^FAIL chain 3: .* bits wrong after' $(CHECKS_BUILD)/cases/chain_cut.log
	test $$(grep -c '^FAIL chain' $(CHECKS_BUILD)/cases/chain_cut.log) -eq 1

# The kit's extra DRC rules on both levels' final GDS. They take hours at this size, so they stay out of make signoff and run by hand, in the background.
EXTRA_DRC_BUILD := $(CHECKS_BUILD)/drc_extra
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
EXTRA_DRC_THREADS ?= 2

.PHONY: drc-extra drc-extra-case
drc-extra: $(PARTITION_FINAL).gds $(TOP_FINAL).gds
	scripts/drc_extra.sh $(PARTITION_FINAL).gds $(PARTITION) $(EXTRA_DRC_BUILD)/$(PARTITION) $(EXTRA_DRC_THREADS)
	scripts/drc_extra.sh $(TOP_FINAL).gds $(TOP) $(EXTRA_DRC_BUILD)/$(TOP) $(EXTRA_DRC_THREADS)

# The run must fail on an NWell strip narrower than the kit allows, with that one marker
drc-extra-case:
	mkdir -p $(EXTRA_DRC_BUILD)/cases
	$(KLAYOUT_PYTHON) tests/cases/drc_extra_nwell/make_case.py $(EXTRA_DRC_BUILD)/cases/nwell_narrow.gds
	! scripts/drc_extra.sh $(EXTRA_DRC_BUILD)/cases/nwell_narrow.gds nwell_narrow $(EXTRA_DRC_BUILD)/cases/nwell_narrow \
	    > $(EXTRA_DRC_BUILD)/cases/nwell_narrow.log
	grep '^FAIL  NW.a: 1 markers' $(EXTRA_DRC_BUILD)/cases/nwell_narrow.log
	grep ' 1 markers$$' $(EXTRA_DRC_BUILD)/cases/nwell_narrow.log

# The kit's antenna rules made strict (scripts/antenna_strict.sh) on the top's final GDS with its
# partitions merged, where nets cross the partitions' edges. About 20 minutes a top on ANTENNA_THREADS threads, so they stay out of make signoff and run by hand.
ANTENNA_BUILD := $(CHECKS_BUILD)/antenna_strict
ANTENNA_THREADS ?= 4
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict antenna-strict-case
antenna-strict: $(TOP_FINAL).gds
	scripts/antenna_strict.sh $(TOP_FINAL).gds $(TOP) $(ANTENNA_BUILD)/$(TOP) $(ANTENNA_THREADS)

# The run must fail on a gate under a Metal1 plate without a diode, and on one whose diode only
# Metal2 joins, which the kit's deck as shipped passes
antenna-strict-case:
	mkdir -p $(ANTENNA_BUILD)/cases
	klayout -b -r tests/cases/antenna_plate/make_case.py -rd output=$(ANTENNA_BUILD)/cases/antenna_plate.gds
	! scripts/antenna_strict.sh $(ANTENNA_BUILD)/cases/antenna_plate.gds antenna_plate \
	    $(ANTENNA_BUILD)/cases/antenna_plate 2 > $(ANTENNA_BUILD)/cases/antenna_plate.log
	grep '^FAIL  Ant.b_Metal1: 1 markers' $(ANTENNA_BUILD)/cases/antenna_plate.log
	klayout -b -r tests/cases/antenna_diode_above/make_case.py \
	    -rd output=$(ANTENNA_BUILD)/cases/antenna_diode_above.gds
	! scripts/antenna_strict.sh $(ANTENNA_BUILD)/cases/antenna_diode_above.gds antenna_diode_above \
	    $(ANTENNA_BUILD)/cases/antenna_diode_above 2 > $(ANTENNA_BUILD)/cases/antenna_diode_above.log
	grep '^FAIL  Ant.b_Metal1: 1 markers' $(ANTENNA_BUILD)/cases/antenna_diode_above.log
	rm -f $(ANTENNA_BUILD)/cases/antenna_diode_above_kit.lyrdb
	klayout -b -r $(ANTENNA_DECKS)/antenna.drc -rd input=$(abspath $(ANTENNA_BUILD)/cases/antenna_diode_above.gds) \
	    -rd topcell=antenna_diode_above -rd threads=2 \
	    -rd report=$(abspath $(ANTENNA_BUILD)/cases/antenna_diode_above_kit.lyrdb) \
	    > $(ANTENNA_BUILD)/cases/antenna_diode_above_kit.log 2>&1
	grep -q '<categories>' $(ANTENNA_BUILD)/cases/antenna_diode_above_kit.lyrdb
	! grep -q '<item>' $(ANTENNA_BUILD)/cases/antenna_diode_above_kit.lyrdb

# Four-state run from an unknown start through both resets and the first div_sync: on the RTL,
# on the synthesized netlists and on the layout netlists
FOUR_STATE_BUILD := $(CHECKS_BUILD)/four_state
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SRAM_MODELS)
FOUR_STATE_BENCH := tests/four_state/four_state_tb.sv
# $(call four_state_run,name,design files)
define four_state_run
printf '%s\n' $(abspath $(2) $(KIT_MODELS) $(FOUR_STATE_BENCH)) > $(FOUR_STATE_BUILD)/$(1).f
$(FOUR_STATE_SIM) -f $(FOUR_STATE_BUILD)/$(1).f --top four_state_tb > $(FOUR_STATE_BUILD)/$(1).log 2>&1 \
    || { tail -30 $(FOUR_STATE_BUILD)/$(1).log; exit 1; }
grep -H 'FOUR STATE PASS' $(FOUR_STATE_BUILD)/$(1).log
endef

.PHONY: four-state four-state-case
four-state: $(call CHECK_NETLIST,$(PARTITION)) $(call CHECK_NETLIST,$(TOP))
	mkdir -p $(FOUR_STATE_BUILD)
	$(call four_state_run,rtl,$(RTL))
	$(call four_state_run,synthesized,$(FLOW_BUILD)/$(PARTITION)/synth/$(PARTITION).v $(FLOW_BUILD)/$(TOP)/synth/$(TOP).v)
	$(call four_state_run,$(CHECK_STAGE),$(call CHECK_NETLIST,$(PARTITION)) $(call CHECK_NETLIST,$(TOP)))

# The run must fail on RTL whose estimate request register has lost its reset
four-state-case:
	mkdir -p $(FOUR_STATE_BUILD)/unreset
	$(PYTHON) tests/cases/four_state_unreset/make_case.py rtl/top/estimate_output.sv $(FOUR_STATE_BUILD)/unreset/estimate_output.sv
	printf '%s\n' $(abspath $(filter-out rtl/top/estimate_output.sv,$(RTL)) $(FOUR_STATE_BUILD)/unreset/estimate_output.sv \
	    $(KIT_MODELS) $(FOUR_STATE_BENCH)) > $(FOUR_STATE_BUILD)/unreset.f
	! $(FOUR_STATE_SIM) -f $(FOUR_STATE_BUILD)/unreset.f --top four_state_tb > $(FOUR_STATE_BUILD)/unreset.log 2>&1
	grep -m 1 'est_valid is unknown' $(FOUR_STATE_BUILD)/unreset.log
	grep 'FOUR STATE FAIL' $(FOUR_STATE_BUILD)/unreset.log

# Equivalence of each level's layout netlist with the RTL, scan held off and the scan outputs
# taken off both. Synthesis runs again only to write its inner stages, which guide the proof. Its
# netlist must be the one that the layout was built from: with the stages of another netlist the
# partition's proof took 22 minutes instead of 20 seconds.
EQUIVALENCE_BUILD := $(CHECKS_BUILD)/equivalence
# $(1) level, $(2) clocks, then the extra libraries, LEFs and black boxes of synthesis
define equivalence_rules
.PHONY: equivalence-$(1)
equivalence-$(1): export SYNTH_STAGES = $(abspath $(EQUIVALENCE_BUILD)/$(1)/in/stages)
equivalence-$(1): FLOW_THREADS := $(CHECK_THREADS)
equivalence-$(1): $(call CHECK_NETLIST,$(1))
	rm -rf $(EQUIVALENCE_BUILD)/$(1)
	$$(call synthesize,$(1),$(EQUIVALENCE_BUILD)/$(1)/synth,$(RTL),constraints/$(1).func.sdc,$(3),$(4),$(5))
	cmp -s $(EQUIVALENCE_BUILD)/$(1)/synth/$(1).v $(FLOW_BUILD)/$(1)/synth/$(1).v \
	    || { echo "the layout of $(1) comes from another RTL or synthesis setting: run the flow first"; exit 1; }
	$(PYTHON) scripts/scan/drop_scan_outputs.py $$< $(EQUIVALENCE_BUILD)/$(1)/in/netlist.v
	$(EQUIVALENCE) --folder $(EQUIVALENCE_BUILD)/$(1) --top $(1) $(foreach clock,$(2),--clock $(clock)) \
	    $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out --hold scan_en=0 --hold scan_mode=0 $(RTL)
endef
$(eval $(call equivalence_rules,$(PARTITION),clk_core clk_half clk_qtr))
$(eval $(call equivalence_rules,$(TOP),clk_core clk_cfg,$(ABSTRACT)/$(PARTITION)_slow.lib,$(ABSTRACT)/$(PARTITION).lef,$(PARTITION)))

.PHONY: equivalence
equivalence: equivalence-$(PARTITION) equivalence-$(TOP)
