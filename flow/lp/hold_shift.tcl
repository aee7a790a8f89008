# HOLD SLACK BY ENDPOINT CLASS
# Every hold endpoint of one stage's database at both corners, on the global routes' estimate
# or on an extraction, as "class pin slack" lines (ps).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC)
set_propagated_clock [all_clocks]
if {$::env(SHIFT_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SHIFT_SPEF)
  }
} else {
  estimate_parasitics -global_routing
}

set channel [open $::env(SHIFT_OUT) w]
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e10} continue
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match SDF* $master] && $name eq "SI"} {
    set class scan-in
  } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && $name in {D SE}} {
    set class data
  } elseif {[regexp {^(ICG|DHL|DLL)} $master] && $name in {D ENA SE}} {
    set class data
  } elseif {[string match fake* $master]} {
    set class macro
  } else {
    continue
  }
  puts $channel "$class [get_full_name $pin] $slack"
  incr count
}
close $channel
puts "hold endpoints written: $count"
