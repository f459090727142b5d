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
# The core is the 20.16 um input column, the partition's 2900.16 um and a 345.60 um strip across,
# and four bands of a partition (125 rows) and its 56.70 um channel (15 rows) high: 3265.92 x
# 2116.80 um. At first the strip was 285.12 um and the channels 41.58 um. The top's own cells came
# to 480,000 um2 with the clock trunks and repairs, 82% of that strip, and global routing
# overflowed across its height; and the 126 nets to each partition's north pins need about 130
# tracks across a channel's east end, which 41.58 um offered only in full. Four routed partitions
# and the top's cells now fill 66% of the core. The margin to the die is 42 sites (20.16 um) and
# 5 rows (18.90 um), so that the rows keep to the die's grid.
export DIE_AREA = 0 0 3306.24 2154.60
export CORE_AREA = 20.16 18.90 3286.08 2135.70
export INPUT_COLUMN_UM = 20.16
export TOP_STRIP_UM = 345.60
export CHANNEL_UM = 56.70
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export DONT_TOUCH_CELLS = u_clock_divider.u_*
export CLOCK_ROOT_CELLS = u_clock_divider.*
export CLOCK_ROOT_UM = 40
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/partitions.tcl
export MACRO_PLACE_HALO = 0 0
export ROW_MIN_WIDTH_UM = 10

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PDN_STRAP_WIDTH = 4.0
export PDN_STRAP_PITCH = 50.0
export PDN_STRAP_OFFSET = 20.0
# Ten TopMetal2 straps a band (529.20 um), one of them at the middle of each channel, so that no
# strap ends half over a channel's edge where its vias would not fit
export PDN_TOP_STRAP_WIDTH = 6.0
export PDN_TOP_STRAP_PITCH = 52.92
export PDN_TOP_STRAP_OFFSET = 21.57

include $(LEVEL_DIR)/place.mk
