# Top settings for the stages after placement
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

# The partition's layout goes into the top's GDS with the cells'
export ADDITIONAL_GDS = $(PARTITION_ABSTRACT)/sync_branch.gds
