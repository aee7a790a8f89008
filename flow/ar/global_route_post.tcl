# REPAIR ON GLOBAL ROUTES
# The stock repair at this stage takes one hold margin for every endpoint. Here the order of
# the tree stage is kept: design rules, setup, power, then hold with the scan inputs apart.
# The guides are written again afterwards, since the stock step wrote them before this hook.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -recover_power 100 -setup_margin $::env(POWER_SETUP_MARGIN) -verbose

set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose

# The kit's hold cells drive weakly, and a long one can leave its load over the slew limit
# (324 ps against 320 at SS in run 3c), so the design rules are repaired once more. On the
# smaller outline two such loads still came to 322 and 324 ps after extraction (run record
# "Area recovery", run B1), so this repair keeps a 10% slew margin.
repair_design -slew_margin $::env(RPE_LAST_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

set ::rpe_stage 5_1_grt
source $::env(RPE_FLOW)/stage_report.tcl
report_power -corner slow -digits 3 > $::env(REPORTS_DIR)/5_1_grt_power.rpt
