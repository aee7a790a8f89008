# SPEED GRADE 1.2 GHZ: LAYOUT SETTINGS
# The frozen block's settings, with the grade's constraints and the grade's changes below.
# RPE_GRADE_TRIAL = 1 keeps only the constraints, for the trial of the frozen flow at 833 ps.
GRADE_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
include $(GRADE_FLOW)../config.mk
include $(GRADE_FLOW)settings.mk
