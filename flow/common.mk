# Layout settings shared by both levels, by stage of the flow

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export CONSTRAINTS_DIR := $(abspath $(FLOW_DIR)/../constraints)
export PLATFORM = ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Corners and libraries
export CORNERS = slow fast
export NUM_CORES ?= 8

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(LEVEL_BUILD)/synth/$(DESIGN_NAME).flow.sdc

# scan_en stays free in the flow's constraints, so that the shift paths are timed and repaired too
export SCAN_EN_FREE = 1

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/place.mk
