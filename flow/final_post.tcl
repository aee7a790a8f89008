# TIMING ON EXTRACTED WIRES
# The extraction has one set of rules, read here into each corner by name so that hold at
# the fast corner is timed on it too.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::rpe_stage 6_final
source $::env(RPE_FLOW)/stage_report.tcl
source $::env(RPE_FLOW)/clock_report.tcl
