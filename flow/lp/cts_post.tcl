# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC)
set_propagated_clock [all_clocks]

# SCAN ORDER
source $::env(RPE_FLOW)/grade/scan_reorder.tcl
estimate_parasitics -placement

# SETUP AND POWER
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -recover_power 100 -setup_margin $::env(POWER_SETUP_MARGIN) -verbose

# HOLD
# Functional endpoints first with the flow's margin, scan inputs then with their own, in the
# kit's hold cells, which are let in for these two passes only.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"]

set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose

set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::rpe_stage 4_1_cts
source $::env(RPE_FLOW)/stage_report.tcl
# Power at the slow corner with the default data activity: the clock tree is exact, the rest a guide
report_power -corner slow -digits 3 > $::env(REPORTS_DIR)/4_1_cts_power.rpt
