# POWER RECOVERY LEVEL: SETTINGS FROM THE CLOCK TREE ON
LP_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LP_FLOW)../backend_config.mk
include $(LP_FLOW)settings.mk
include $(LP_FLOW)power.mk
