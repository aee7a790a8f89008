# POWER RECOVERY LEVEL: LAYOUT SETTINGS
# The frozen block's settings, with the level's constraints and the changes below.
LP_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LP_FLOW)../config.mk
include $(LP_FLOW)settings.mk
