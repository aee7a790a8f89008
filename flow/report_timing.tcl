# TIMING OF A PLACEMENT STAGE
# Endpoints are grouped by unit, so that the worst paths of every unit are listed, not only
# those of the worst one. The groups are set after repair, so repair sees the stock groups.
set units {u_grid u_quant u_probe u_refill u_feat u_agg u_pack u_cfg u_ring}
foreach unit $units {
  set ends [get_cells -quiet "${unit}.*"]
  if {[llength $ends]} {
    group_path -name $unit -to $ends
  }
}

set report $::env(REPORTS_DIR)/${::rpe_stage}_timing.rpt
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}

with_output_to_variable summary {
  puts "stage $::rpe_stage"
  puts [format "cells %d" $cells]
  puts [format "cell_area_um2 %.1f" $cell_area]
  puts [format "slvt_cells %d (%.1f%%)" $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
}
set channel [open $report w]
puts $channel $summary
close $channel
puts $summary

# WORST ENDPOINT OF EVERY GROUP, THEN THE WORST PATHS
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 \
  > $::env(REPORTS_DIR)/${::rpe_stage}_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/${::rpe_stage}_paths.rpt
