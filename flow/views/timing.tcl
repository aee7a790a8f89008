source [file join [file dirname [info script]] load.tcl]
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set report $::env(VIEWS_REPORT)

# RESOLVED CONSTRAINTS
write_sdc $::env(VIEWS_SDC_OUT)

# SLACK
set row [list $mode $corner]
foreach side {max min} {
  lappend row [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  lappend row [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  lappend row [sta::endpoint_violation_count $side]
}
set channel [open $::env(VIEWS_ROW) w]
puts $channel [join $row " "]
close $channel

with_output_to_variable summary {
  puts "mode $mode, corner $corner, times in ps"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "setup violations [sta::endpoint_violation_count max]"
  puts "hold violations [sta::endpoint_violation_count min]"
}
set channel [open $report w]
puts $channel $summary
close $channel

# WORST ENDPOINTS, THEN THE WORST PATH OF EACH GROUP
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
