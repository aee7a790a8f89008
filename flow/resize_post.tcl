# SETUP REPAIR
# repair_design has fixed slew, capacitance and fanout in this step. Setup is repaired next on
# wires estimated from the global placement, and detailed placement then legalizes the new cells.
estimate_parasitics -placement
repair_timing -setup -verbose

set ::rpe_stage 3_4_place_resized
source $::env(RPE_FLOW)/report_timing.tcl
