# TIMING SUMMARY
set summary_file $::env(REPORTS_DIR)/${::rpe_stage}_summary.rpt
with_output_to_variable summary {
  puts "stage $::rpe_stage"
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
set channel [open $summary_file w]
puts $channel $summary
close $channel
puts $summary

# WORST ENDPOINTS AND PATHS
set endpoints_file $::env(REPORTS_DIR)/${::rpe_stage}_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $endpoints_file
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $endpoints_file
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $endpoints_file
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $endpoints_file
