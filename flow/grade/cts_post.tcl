# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC)
set_propagated_clock [all_clocks]

# SCAN ORDER
source $::env(RPE_FLOW)/grade/scan_reorder.tcl
estimate_parasitics -placement

# REPAIR
# The functional endpoints are repaired first with the flow's hold margin, while the scan
# inputs are out of the hold checks. Then the scan inputs get their own, smaller margin, which
# follows how far their slack moves from this estimate to extraction. The functional
# endpoints already hold more than that, so the second pass does not touch them.
# The kit's hold cells (HB1xp67 to HB4xp67) are barred with every *xp* cell. They are let in
# for these two passes only, where one can take the place of a run of buffers.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"]

set_false_path -hold -to $scan_inputs
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose

set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# MACRO CLOCK ARRIVALS
# As in the frozen block's hook: each memory's late clock arrival against the registers' mean.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property [$pin instance] is_macro] || $arrival eq ""} continue
  set total [expr {$total + $arrival}]
  incr count
}
set mean [expr {$total / $count}]
set channel [open $::env(REPORTS_DIR)/4_1_cts_macro_clocks.rpt w]
puts $channel [format "register clock pins %d, mean late arrival %.1f" $count $mean]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength [get_property $pin clocks]]} continue
    set arrival [get_property $pin arrival_max_rise]
    puts $channel [format "%-48s %7.1f %+6.1f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
  }
}
close $channel

set ::rpe_stage 4_1_cts
source $::env(RPE_FLOW)/stage_report.tcl
