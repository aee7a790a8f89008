# AREA RECOVERY LEVEL: SETTINGS FROM THE CLOCK TREE ON
AR_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
include $(AR_FLOW)../lp/backend_config.mk
include $(AR_FLOW)settings.mk
