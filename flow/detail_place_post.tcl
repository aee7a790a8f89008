set ::rpe_stage 3_5_place_dp
source $::env(RPE_FLOW)/report_timing.tcl
