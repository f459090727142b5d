# Anabatic-SYNC build

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build

include tools/tools.mk

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage
# reruns on a change of content and never on a change of date alone.
# $(call stamp,files,words)
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef


# ---------------------------------------------------------------------------------------------
# Physical flow: synthesis, floorplan and placement of the partition, then of the top
# ---------------------------------------------------------------------------------------------

FLOW_BUILD := $(BUILD)/flow
# Packages first, since the sources form one compilation unit
RTL_ALL := $(sort $(shell find rtl -name '*.sv'))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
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
SYNTH_INPUTS = $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
$(FLOW_BUILD)/$(PARTITION)/stamps/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(SYNTH_STD_LIB) $(SYNTH_MACRO_LIBS))
$(FLOW_BUILD)/$(TOP)/stamps/synth: $(ABSTRACT_FILES) FORCE
	$(call stamp,$(SYNTH_INPUTS) $(ABSTRACT_FILES),$(SYNTH_DONT_USE) $(SYNTH_STD_LIB) $(SYNTH_MACRO_LIBS))

$(FLOW_BUILD)/$(PARTITION)/synth/$(PARTITION).v: $(FLOW_BUILD)/$(PARTITION)/stamps/synth
	$(call synthesize,$(PARTITION),$(@D),$(RTL),constraints/$(PARTITION).func.sdc)
$(FLOW_BUILD)/$(TOP)/synth/$(TOP).v: $(FLOW_BUILD)/$(TOP)/stamps/synth
	$(call synthesize,$(TOP),$(@D),$(RTL),constraints/$(TOP).func.sdc,$(ABSTRACT)/$(PARTITION)_slow.lib,$(ABSTRACT)/$(PARTITION).lef,$(PARTITION))

# Floorplan, from the netlist to the power grid, with the scan flip-flops swapped in
FLOORPLAN_INPUTS = $(wildcard flow/*.tcl flow/$(1)/*.tcl) flow/common.mk flow/$(1)/config.mk \
    $(CONSTRAINTS) $(FLOW_BUILD)/$(1)/synth/$(1).v
RESULTS = $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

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

# Partition abstract from the placed partition: each corner, the typical one for sign-off too, in a
# session of its own, from constraints without the driving cells, which would be counted into
# every arc
.PHONY: abstract-$(PARTITION)
abstract-$(PARTITION): $(ABSTRACT_FILES)
$(ABSTRACT_FILES) &: $(call RESULTS,$(PARTITION))/3_place.odb
	mkdir -p $(ABSTRACT)
	grep -v set_driving_cell $(call RESULTS,$(PARTITION))/3_place.sdc > $(ABSTRACT)/$(PARTITION).abstract.sdc
	$(call pnr_script,flow/abstract.tcl,$(ABSTRACT)/slow.log,ODB=$< CORNER=slow LIBS="$(SLOW_LIBS)" SDC=$(abspath $(ABSTRACT)/$(PARTITION).abstract.sdc) OUT=$(abspath $(ABSTRACT)))
	$(call pnr_script,flow/abstract.tcl,$(ABSTRACT)/typ.log,ODB=$< CORNER=typ LIBS="$(TYP_LIBS)" SDC=$(abspath $(ABSTRACT)/$(PARTITION).abstract.sdc) OUT=$(abspath $(ABSTRACT)))
	$(call pnr_script,flow/abstract.tcl,$(ABSTRACT)/fast.log,ODB=$< CORNER=fast LIBS="$(FAST_LIBS)" SDC=$(abspath $(ABSTRACT)/$(PARTITION).abstract.sdc) OUT=$(abspath $(ABSTRACT)) LEF=1)

TYP_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach cell,$(SRAM_CELLS),$(SRAM_KIT_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
FAST_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach cell,$(SRAM_CELLS),$(SRAM_KIT_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)

# Floorplan and scan targets of the placed levels
CHECK_LEFS = $(foreach lef,$(KIT_LEFS) $(SRAM_LEFS) $(ABSTRACT)/$(PARTITION).lef,--lef $(lef))
PLACED_PARTITION := $(FLOW_BUILD)/$(PARTITION)/$(PARTITION).placed.def
PLACED_TOP := $(FLOW_BUILD)/$(TOP)/$(TOP).placed.def
.PHONY: check-floorplan check-floorplan-case
check-floorplan: $(PLACED_PARTITION) $(PLACED_TOP)
	$(PYTHON) scripts/check_floorplan.py --level $(PARTITION) $(CHECK_LEFS) $(PLACED_PARTITION)
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) $(CHECK_LEFS) --partition-def $(PLACED_PARTITION) $(PLACED_TOP)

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

# Layout pictures for the README, redrawn from the placed DEFs and committed with this target
.PHONY: pictures
pictures: $(PLACED_PARTITION) $(PLACED_TOP)
	mkdir -p doc/images
	$(call picture,flow/picture.tcl,$(FLOW_BUILD)/pictures_top.log,DEF=$(PLACED_TOP) PNG=$(abspath doc/images/anabatic_sync_placed.png) WIDTH=800 LEFS="$(KIT_LEFS) $(SRAM_LEFS) $(abspath $(ABSTRACT)/$(PARTITION).lef)")
	$(call picture,flow/picture.tcl,$(FLOW_BUILD)/pictures_partition.log,DEF=$(PLACED_PARTITION) PNG=$(abspath doc/images/sync_branch_placed.png) WIDTH=1200 LEFS="$(KIT_LEFS) $(SRAM_LEFS)")

# ---------------------------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------------------------

.PHONY: ci test-model bench
ci:
	bash scripts/ci.sh

test-model:
	$(PYTHON) -m pytest -q tests/model

bench:
	sh tb/run.sh
