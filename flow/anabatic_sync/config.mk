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
# The core is the 23.04 um input column, the partition's 2476.80 um and a 303.36 um strip across
# (2803.20 um), and four bands of a partition (143 rows) and its 56.70 um channel (15 rows) high
# (2388.96 um). The die adds 42 sites (20.16 um) and 5 rows (18.90 um) on each side, so that the
# rows keep to the die's grid, and comes to 2843.52 x 2426.76 um (1.17:1).
# The strip keeps the area of the 345.60 um strip of the 1.53:1 floorplan over its 2116.80 um
# height (731,600 um2), and the channels keep their 15 rows. At first the strip was 285.12 um and
# the channels 41.58 um. The top's own cells came to 480,000 um2 with the clock trunks and repairs,
# 82% of that strip, and global routing overflowed across its height; and the 126 nets to each
# partition's north pins need about 130 tracks across a channel's east end, which 41.58 um offered
# only in full. The core's width therefore comes from the partition, which is narrowed to bring the
# placed levels to the 66% utilization target.
export DIE_AREA = 0 0 2843.52 2426.76
export CORE_AREA = 20.16 18.90 2823.36 2407.86
# The column is 2.88 um wider than the die's margin, so that the partitions' east edges fall on the
# global router's 7.2 um gcell grid, at 2520.00 um, and the strip is that much narrower. With a
# 20.16 um column each edge lay 4.32 um inside a gcell, whose free 2.88 um kept five vertical
# tracks, and global routing overflowed there at the partitions' north-east corners, where a
# channel meets the strip.
export INPUT_COLUMN_UM = 23.04
export TOP_STRIP_UM = 303.36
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
# Twelve TopMetal2 straps a band (597.24 um, so 49.77 um apart, near the pitch of the TopMetal1
# straps), one of them at the middle of each channel, so that no strap ends half over a channel's
# edge where its vias would not fit. The first strap's middle is 21.42 um above the core's south
# edge, so the twelfth is at 568.89 um, the middle of the lowest channel.
export PDN_TOP_STRAP_WIDTH = 6.0
export PDN_TOP_STRAP_PITCH = 49.77
export PDN_TOP_STRAP_OFFSET = 18.42

include $(LEVEL_DIR)/place.mk
