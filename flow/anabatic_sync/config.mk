# Top anabatic_sync with four placed copies of the partition
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_DIR := $(FLOW_DIR)/anabatic_sync
PARTITION_ABSTRACT = $(LEVEL_BUILD)/../sync_branch/abstract

export DESIGN_NAME = anabatic_sync
export DESIGN_NICKNAME = anabatic_sync

# Partition abstract
export ADDITIONAL_LEFS = $(PARTITION_ABSTRACT)/sync_branch.lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION_ABSTRACT)/sync_branch_slow.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_ABSTRACT)/sync_branch_fast.lib
export ADDITIONAL_TYP_LIBS = $(PARTITION_ABSTRACT)/sync_branch_typ.lib

# Floorplan
# The core is the 20.16 um input column, the partition's 2900.16 um and a 285.12 um strip across,
# and four bands of a partition (125 rows) and its 41.58 um channel (11 rows) high: 3205.44 x
# 2056.32 um. Four placed partitions (990,500 um2 each) and the top's own 410,000 um2 then fill 66%
# of it, with the strip at 70%. The margin to the die is 42 sites (20.16 um) and 5 rows (18.90 um),
# so that the rows keep to the die's grid.
export DIE_AREA = 0 0 3245.76 2094.12
export CORE_AREA = 20.16 18.90 3225.60 2075.22
export INPUT_COLUMN_UM = 20.16
export TOP_STRIP_UM = 285.12
export CHANNEL_UM = 41.58
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export DONT_TOUCH_CELLS = u_clock_divider.u_*
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/partitions.tcl
export MACRO_PLACE_HALO = 0 0
export ROW_MIN_WIDTH_UM = 10

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PDN_STRAP_WIDTH = 4.0
export PDN_STRAP_PITCH = 50.0
export PDN_STRAP_OFFSET = 20.0
# Ten TopMetal2 straps a band (514.08 um), one of them at the middle of each channel, so that no
# strap ends half over a channel's edge where its vias would not fit
export PDN_TOP_STRAP_WIDTH = 6.0
export PDN_TOP_STRAP_PITCH = 51.41
export PDN_TOP_STRAP_OFFSET = 27.62

include $(LEVEL_DIR)/place.mk
