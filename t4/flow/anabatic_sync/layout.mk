# Top settings of derivative T4 for the stages after placement
T4_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(T4_LEVEL_DIR)../../../flow/anabatic_sync/layout.mk
include $(T4_LEVEL_DIR)outline.mk
