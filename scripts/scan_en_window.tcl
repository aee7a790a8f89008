# Timing of scan_en in the shift mode, on a final layout and its extraction at one corner.
#
# The shift constraints hold scan_en at 1, so sign-off times no path from it. This session reads
# the level's shift constraints, takes the case analysis off scan_en and gives it an input delay
# on each clock: the tester's window, from the mean clock arrival to SCAN_EN_WINDOW_PS after it.
# The same edge counted from the other clock is not a second path, so the paths from each
# clock's delay to the other clock's registers are left out. It reports the worst setup and
# hold slack from scan_en into the registers and clock gates of each clock, and fails on a
# negative slack or on a clock that scan_en reaches by no timed path.
#
# Environment: SCAN_EN_LIBS (the corner's libraries), SCAN_EN_ODB, SCAN_EN_SPEF, SCAN_EN_SDC,
# SCAN_EN_CORNER, SCAN_EN_WINDOW_PS, SCAN_EN_REPORT.

foreach lib $::env(SCAN_EN_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_EN_ODB)
read_spef $::env(SCAN_EN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)

unset_case_analysis [get_ports scan_en]
source /opt/signoff/sdc.tcl
set window $::env(SCAN_EN_WINDOW_PS)
foreach clock {clk ring_clk} {
  set edge [at_mean_arrival $clock]
  set_input_delay {*}$edge -max $window -add_delay [get_ports scan_en]
  set_input_delay {*}$edge -min 0 -add_delay [get_ports scan_en]
}
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

set corner $::env(SCAN_EN_CORNER)
set failed 0
set row {}
# Each report goes to a file beside the report and is read back.
set part $::env(SCAN_EN_REPORT).part
foreach clock {clk ring_clk} {
  foreach side {max min} {
    sta::redirect_file_begin $part
    report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side -format end -digits 1
    sta::redirect_file_end
    set channel [open $part]
    set text [read $channel]
    close $channel
    set slacks {}
    foreach line [split $text "\n"] {
      if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> value]} {
        lappend slacks $value
      }
    }
    set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    if {$slack eq ""} {
      puts "scan-en-window: FAIL: $corner: no timed $name path from scan_en into $clock"
      set failed 1
      lappend row "$name $clock none"
      continue
    }
    if {$slack < 0} {
      puts "scan-en-window: FAIL: $corner: $name slack $slack ps from scan_en into $clock"
      set failed 1
    }
    lappend row "$name $clock $slack ps"
  }
}
sta::redirect_file_begin $::env(SCAN_EN_REPORT)
puts "corner $corner, window 0 to $window ps from the mean clock arrival on each clock: [join $row {, }]"
foreach clock {clk ring_clk} {
  report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay max -digits 1
  report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay min -digits 1
}
sta::redirect_file_end
file delete $part
puts "scan-en-window: $corner: [join $row {, }]"
if {$failed} {
  exit 1
}
