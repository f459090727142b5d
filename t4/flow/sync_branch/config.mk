# Branch partition sync_branch of derivative T4: release 1.2's settings on T4's outline
T4_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(T4_LEVEL_DIR)../../../flow/sync_branch/config.mk
include $(T4_LEVEL_DIR)outline.mk
