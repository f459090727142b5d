# Branch partition sync_branch
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR := $(FLOW_DIR)/sync_branch

export DESIGN_NAME = sync_branch
export DESIGN_NICKNAME = sync_branch

# SRAMs
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# Floorplan
# The outline is 6042 sites by 125 rows (2900.16 x 472.50 um). The width
# holds the SRAM row (2,770 um of SRAMs, three 20 um channels and the west margin) and a short
# column of logic beside the pilot SRAM. The height comes from the first synthesis: 27,455 cells and
# 3,233 flip-flops take 460,500 um2 once scanned and placed, which with the SRAMs' 530,027 um2 is
# 72% of the outline, so that the top comes to 66% overall.
# The core stops a row short of the north and south edges (123 rows): the rails on the core's
# edges and the straps' vias on them would otherwise stand out of the outline, and the abstract's
# blockage with them, over the pins on those edges, which the top could then not reach.
export DIE_AREA = 0 0 2900.16 472.50
export CORE_AREA = 0 3.78 2900.16 468.72
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export SRAM_WEST_UM = 10
export SRAM_GAP_UM = 20
export SRAM_KEEPOUT_UM = 10
export MACRO_PLACE_HALO = $(SRAM_KEEPOUT_UM) $(SRAM_KEEPOUT_UM)
# Rows in the 20 um channels between the SRAMs would be cut off from the logic
export ROW_MIN_WIDTH_UM = 30

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PDN_STRAP_WIDTH = 4.0
export PDN_STRAP_PITCH = 50.0
export PDN_STRAP_OFFSET = 20.0

include $(LEVEL_DIR)/place.mk
