# SLACK OF THE OVERFLOW REPORT'S PATHS
# Each new or rewired net of the change: its driver, loads, length and pin load, and the worst
# setup and hold slack through it at each corner, in func and shift mode. Wires come from the
# extraction when PATHS_SPEF is given, and from placement otherwise, as the plan estimates them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS OF THE CHANGE
# The new nets, and the start's nets whose pins the change moved: those are listed by the
# stage's change report.
set nets {}
foreach line [split [read [open $::env(PATHS_CHANGES)]] "\n"] {
  if {[regexp {^  net: (\S+)$} $line -> name]} {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] > 1} {
      lappend nets $net
    }
  }
}

proc rpe_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc rpe_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc rpe_worst {pins delay corner} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

# TIMING
# One mode a run: PATHS_SDC with its name in PATHS_MODE
set ::env(RPE_SCAN_FREE) 0
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
if {$::env(PATHS_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(PATHS_SPEF)
  }
} else {
  estimate_parasitics -placement
}

set channel [open $::env(PATHS_OUT) w]
set header "mode\tnet\tdriver\tloads\tlength_um\tpin_load_ff"
foreach corner $::env(CORNERS) {
  append header "\t${corner}_setup_ps\t${corner}_hold_ps"
}
puts $channel $header
foreach net $nets {
  set driver [rpe_driver_pin $net]
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} continue
  set load 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set lib_cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
      set lib_pin [get_lib_pins -quiet "[get_full_name $lib_cell]/[[$iterm getMTerm] getName]"]
      if {[llength $lib_pin]} {
        set load [expr {$load + [get_property [lindex $lib_pin 0] capacitance]}]
      }
    }
  }
  set line [format "%s\t%s\t%s\t%d\t%.1f\t%.2f" $::env(PATHS_MODE) [$net getName] $driver \
    [expr {[llength [$net getITerms]] - 1}] [expr {double([rpe_half_perimeter $net]) / $dbu}] $load]
  foreach corner $::env(CORNERS) {
    append line "\t[rpe_worst $pin max $corner]\t[rpe_worst $pin min $corner]"
  }
  puts $channel $line
}
close $channel
