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
# The outline is 5160 sites by 143 rows (2476.80 x 540.54 um). The three delay-line SRAMs stand in a
# row on the south edge, which with the 10 um west margin, two 20 um channels and the 10 um keep-out
# takes the west 2413.44 um. The pilot SRAM stands in the north-east corner over the pilot unit, and
# the 63.36 um column east of the row holds the FFT output stage and the pilot unit's inputs. The
# width sets the top's utilization: at 2563.20 um (a 150 um column) the placed levels filled only
# 64.6% of the top's core, against the 66% that die cost asks of the placed layout, and 86.40 um
# less brings them to about 66.5% while the east edge stays on the top's 7.2 um gcell grid. The
# cells came out at about half the planned 24 um2 each (12 um2 at the first synthesis, 17 um2
# scanned and placed): 27,402 cells and 3,255 flip-flops take 472,000 um2 once scanned and placed
# and about 503,000 um2 routed, which with the SRAMs' 530,027 um2 fill 76% of the core placed and
# 79% routed. With all four SRAMs in one row the width was fixed at 2900.16 um and the top came to
# 1.53:1.
# The core stops a row short of the north and south edges (141 rows): the rails on the core's
# edges and the straps' vias on them would otherwise stand out of the outline, and the abstract's
# blockage with them, over the pins on those edges, which the top could then not reach.
export DIE_AREA = 0 0 2476.80 540.54
export CORE_AREA = 0 3.78 2476.80 536.76
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export DELAY_LINE_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export PILOT_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
# The SRAMs stand this far in from the west and east edges, so that their Metal5 straps end inside
# the outline and the supply pins stay on TopMetal1
export SRAM_EDGE_UM = 10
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
