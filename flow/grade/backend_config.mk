# SPEED GRADE 1.2 GHZ: SETTINGS FROM THE CLOCK TREE ON
GRADE_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
include $(GRADE_FLOW)../backend_config.mk
include $(GRADE_FLOW)settings.mk
