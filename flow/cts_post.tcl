# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# MACRO CLOCK ARRIVALS
# The memories stay on the builder's tree, which balances their 25 fF clock pins with the
# registers. Their late arrivals are listed against the registers' mean, so that a memory
# clocked well apart from its flip-flops shows here.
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
