# Top anabatic_sync of derivative T4: release 1.2's settings on T4's outline, with four T4 partitions
T4_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(T4_LEVEL_DIR)../../../flow/anabatic_sync/config.mk
include $(T4_LEVEL_DIR)outline.mk
