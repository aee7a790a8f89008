# SUPPLY DROP ESTIMATE
# The static drop of each rail on one stage's database, fed at the bump map's points. Cell
# power comes from a flat input activity, so only the ratio to a reference layout estimated
# the same way means anything.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 0
read_sdc $::env(RPE_SDC)
set_power_activity -input -activity 0.2

set corner [lindex $::env(CORNERS) 0]
set channel [open $::env(IR_OUT) w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $corner -vsrc $::env(IR_VSRC)/$net.vsrc \
    -voltage_file $::env(IR_VSRC)/$net.voltage.csv
  set worst 0.0
  set file [open $::env(IR_VSRC)/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $file
  puts $channel [format "%s worst drop %.3f mV" $net [expr {1000 * $worst}]]
}
close $channel
