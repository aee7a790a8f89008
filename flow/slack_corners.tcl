# WORST SLACK BY CORNER IN FUNCTIONAL MODE
# The final database on its extraction, with scan_en held low as sign-off's func mode holds it.
# The flow's own reports time scan_en free.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLACK_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLACK_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(RPE_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC)
set_propagated_clock [all_clocks]

proc rpe_worst {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set channel [open $::env(SLACK_OUT) w]
puts $channel "corner\tsetup WNS (ps)\thold WNS (ps)"
foreach corner $::env(CORNERS) {
  puts $channel [format "%s\t%.1f\t%.1f" $corner [rpe_worst max $corner] [rpe_worst min $corner]]
}
close $channel
