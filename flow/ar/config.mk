# AREA RECOVERY LEVEL: LAYOUT SETTINGS
AR_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
include $(AR_FLOW)../lp/config.mk
include $(AR_FLOW)settings.mk
