# WORST SETUP PATH BY CLASS
# One stage's database in functional mode (scan_en low) at the slow corner, with propagated
# clocks once the tree is built and the extraction where one is given. Each class lists its
# worst path and the slack it lacks against zero.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set built [expr {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} || $::env(CLASS_PROPAGATED)]
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLASS_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set ::env(RPE_SCAN_FREE) 0
set ::clock_tree_built $built
read_sdc $::env(RPE_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}

# CLASSES
proc rpe_macro_pins {pattern direction} {
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
    if {![string match $pattern [get_full_name $cell]]} continue
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en}} {
    lappend data_inputs $port
  }
}
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]

set classes [list \
  "accumulate loop into the 64x64 banks" [list -to [rpe_macro_pins u_agg.* input]] \
  "accumulator bank reads" [list -from [rpe_macro_pins u_agg.* output]] \
  "salt into the lanes" [list -from [get_cells -quiet u_probe.hash_salt*]] \
  "hash macro reads" [list -from [rpe_macro_pins u_probe.* output]] \
  "feature macro reads" [list -from [rpe_macro_pins u_feat.* output]] \
  "pool_ready to its loads" [list -from [get_ports pool_ready]] \
  "input ports" [list -from $data_inputs] \
  "output ports" [list -to [all_outputs]] \
  "clock gate enables" [list -to $gate_enables] \
  "all paths" {} \
]

set channel [open $::env(CLASS_OUT) w]
puts $channel [format "%-40s %9s  %s" class "slack ps" "start -> end"]
set details {}
foreach {name options} $classes {
  if {[llength $options] && ![llength [lindex $options 1]]} {
    puts $channel [format "%-40s %9s  %s" $name - "no such pins"]
    continue
  }
  if {[catch {find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack {*}$options} paths] \
      || ![llength $paths]} {
    puts $channel [format "%-40s %9s  %s" $name - "no path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $channel [format "%-40s %9.1f  %s -> %s" $name $slack $start $end]
  lappend details $name $options
}
close $channel

set channel [open $::env(CLASS_OUT).paths w]
foreach {name options} $details {
  puts $channel "## $name"
  puts $channel [with_output_to_variable text {
    report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 {*}$options
  }]
}
close $channel
