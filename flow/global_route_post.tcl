set ::rpe_stage 5_1_grt
source $::env(RPE_FLOW)/stage_report.tcl
