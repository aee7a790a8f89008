# INPUTS
# Only the slow libraries are read, so the early and the late arrival of a pin are both SS.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SKEW_ODB)
read_spef $::env(SKEW_PARASITICS)

# A SPEF of another layout is read with warnings only, and leaves many drivers partly
# annotated, so the script stops there.
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
  error "$::env(SKEW_PARASITICS) does not fit $::env(SKEW_ODB): [string trim $annotation]"
}
set ::env(RPE_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(RPE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set traced_clock [expr {[info exists ::env(SKEW_CLOCK)] ? $::env(SKEW_CLOCK) : "clk"}]
set path_count [expr {[info exists ::env(SKEW_PATHS)] ? $::env(SKEW_PATHS) : 3000}]

# ARRIVALS
# The register skew of the sign-off is the spread of the middle of the early and the late
# arrival, over the registers of one clock without the macros. Every register here takes
# the rising edge.
proc middle_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc wire_um {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0.0
  }
  return [expr {[[$net getWire] getLength] / double($::dbu)}]
}

# Stages from the clock port to a pin, as {cell master arrival wire}, where the wire is that
# of the net the stage drives. Nets are shared by many sinks, so each is traced once.
array set stages_of_net {}
proc clock_stages {pin} {
  global stages_of_net
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[info exists stages_of_net($name)]} {
    return $stages_of_net($name)
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    set stages [list [list [get_full_name [get_ports -of_objects $net]] port 0.0 [wire_um $name]]]
  } else {
    set cell [get_cells -of_objects $driver]
    set stages {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        set stages [clock_stages $input]
        break
      }
    }
    lappend stages [list [get_full_name $cell] [get_property $cell ref_name] [middle_arrival $driver] [wire_um $name]]
  }
  set stages_of_net($name) $stages
  return $stages
}

proc gate_index {stages} {
  set index 0
  foreach stage $stages {
    if {[string match ICG* [lindex $stage 1]]} {
      return $index
    }
    incr index
  }
  return -1
}

proc statistics {values} {
  if {![llength $values]} {
    return [list 0 0 0 0 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

# REGISTERS
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set arrival_of {}
set clock_pin_of {}
set clock_registers {}
set register_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set clock [get_name [lindex $clocks 0]]
  set arrival [middle_arrival $pin]
  if {$arrival eq ""} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    if {$clock eq $traced_clock} {
      lappend macro_pins $pin
    }
    continue
  }
  dict lappend clock_registers $clock $arrival
  if {$clock ne $traced_clock} continue
  dict set arrival_of [get_full_name [get_cells -of_objects $pin]] $arrival
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
  lappend register_pins $pin
}
# Macros with two clock pins have only one among the register clock pins.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $traced_clock]] >= 0 && [lsearch -exact $macro_pins $pin] < 0} {
      lappend macro_pins $pin
    }
  }
}

set channel [open $::env(SKEW_OUT) w]
proc out {args} {
  puts $::channel [join $args]
}
proc row {name values} {
  lassign $values count low mean high spread
  out [format "%-44s %6d %7.1f %7.1f %7.1f %6.1f" $name $count $low $mean $high $spread]
}
proc heading {title} {
  out ""
  out $title
  out [format "%-44s %6s %7s %7s %7s %6s" group pins min mean max spread]
}

# REGISTER SKEW
out "Clock arrivals at SS in ps, the middle of early and late, [file tail $::env(SKEW_PARASITICS)]"
heading "REGISTER SKEW BY CLOCK"
foreach clock [lsort [dict keys $clock_registers]] {
  row "$clock registers" [statistics [dict get $clock_registers $clock]]
}
set late {}
foreach pin $register_pins {
  lappend late [get_property $pin arrival_max_rise]
}
row "$traced_clock registers, late arrival only" [statistics $late]
set sorted [lsort -real [dict values $arrival_of]]
set last [expr {[llength $sorted] - 1}]
set low [lindex $sorted [expr {round(0.01 * $last)}]]
set high [lindex $sorted [expr {round(0.99 * $last)}]]
out [format "%s registers from the 1st to the 99th percentile: %.1f to %.1f ps, %.1f ps" $traced_clock $low $high [expr {$high - $low}]]
set register_mean [lindex [statistics [dict values $arrival_of]] 2]

# BRANCHES
# Each register goes to the clock gate it sits behind, to its leaf, its unit and its ninth
# of the die.
set branch_arrivals {}
set branch_gates {}
set leaf_arrivals {}
set gate_arrivals {}
set gate_info {}
set unit_arrivals {}
set region_arrivals {}
set latest ""
set earliest ""
foreach pin $register_pins {
  set name [get_full_name [get_cells -of_objects $pin]]
  set arrival [dict get $arrival_of $name]
  set stages [clock_stages $pin]
  set gate [gate_index $stages]
  set levels [expr {[llength $stages] - 1}]
  if {$gate < 0} {
    dict lappend branch_arrivals "ungated, $levels buffers" $arrival
    dict lappend gate_arrivals ungated $arrival
  } else {
    set before [expr {$gate - 1}]
    set after [expr {$levels - $gate}]
    set branch "gated, $before buffers + gate + $after"
    dict lappend branch_arrivals $branch $arrival
    set gate_name [lindex $stages $gate 0]
    dict set branch_gates $branch $gate_name 1
    dict lappend gate_arrivals $gate_name $arrival
    if {![dict exists $gate_info $gate_name]} {
      dict set gate_info $gate_name [list $after [lindex $stages $gate-1 2] [lindex $stages $gate 2]]
    }
  }
  dict lappend leaf_arrivals [lindex $stages end 0] $arrival
  set unit [lindex [split $name .] 0]
  regsub {(_[a-z]+[0-9]*)?_[0-9]+$} $unit {} unit
  dict lappend unit_arrivals $unit $arrival

  lassign [[$block findInst $name] getLocation] x y
  set row [lindex {south middle north} [expr {min(2, int(3.0 * ($y - [$die yMin]) / $die_height))}]]
  set column [lindex {west centre east} [expr {min(2, int(3.0 * ($x - [$die xMin]) / $die_width))}]]
  dict lappend region_arrivals "$row $column" $arrival

  if {$latest eq "" || $arrival > [dict get $arrival_of $latest]} {
    set latest $name
  }
  if {$earliest eq "" || $arrival < [dict get $arrival_of $earliest]} {
    set earliest $name
  }
}

heading "BRANCHES OF $traced_clock"
foreach name [lsort [dict keys $branch_arrivals]] {
  set label $name
  if {[dict exists $branch_gates $name]} {
    set gates [dict size [dict get $branch_gates $name]]
    append label [expr {$gates == 1 ? " (1 gate)" : " ($gates gates)"}]
  }
  row $label [statistics [dict get $branch_arrivals $name]]
}
set gate_inputs {}
foreach gate [dict keys $gate_info] {
  lappend gate_inputs [lindex [dict get $gate_info $gate] 1]
}
row "clock gate inputs" [statistics $gate_inputs]
set macro_arrivals {}
set pin_arrival_of {}
foreach pin $macro_pins {
  lappend macro_arrivals [middle_arrival $pin]
  dict set pin_arrival_of [get_full_name $pin] [middle_arrival $pin]
  # A macro launches from the clock pin that the timer lists among the register clock pins,
  # which comes first.
  set macro [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $pin_arrival_of $macro]} {
    dict set pin_arrival_of $macro [middle_arrival $pin]
  }
}
row "macro clock pins" [statistics $macro_arrivals]

# Where each kind of gated branch spends its time, as means over its gates.
out ""
out [format "%-44s %6s %7s %7s %7s %7s" "gated branches" gates "gate in" gate behind registers]
foreach name [lsort [dict keys $branch_gates]] {
  set inputs {}
  set delays {}
  set behind {}
  set means {}
  foreach gate [dict keys [dict get $branch_gates $name]] {
    lassign [dict get $gate_info $gate] after gate_in gate_out
    set mean [lindex [statistics [dict get $gate_arrivals $gate]] 2]
    lappend inputs $gate_in
    lappend delays [expr {$gate_out - $gate_in}]
    lappend behind [expr {$mean - $gate_out}]
    lappend means $mean
  }
  out [format "%-44s %6d %7.1f %7.1f %7.1f %7.1f" $name [llength $inputs] [lindex [statistics $inputs] 2] \
    [lindex [statistics $delays] 2] [lindex [statistics $behind] 2] [lindex [statistics $means] 2]]
}

heading "UNITS"
foreach name [lsort [dict keys $unit_arrivals]] {
  row $name [statistics [dict get $unit_arrivals $name]]
}

heading "REGIONS"
foreach name [lsort [dict keys $region_arrivals]] {
  row $name [statistics [dict get $region_arrivals $name]]
}

set widest_leaf 0.0
foreach leaf [dict keys $leaf_arrivals] {
  set widest_leaf [expr {max($widest_leaf, [lindex [statistics [dict get $leaf_arrivals $leaf]] 4])}]
}
out [format "%d leaf drivers, the widest spread under one leaf %.1f ps" [dict size $leaf_arrivals] $widest_leaf]

# CLOCK GATES
# The spread between the branch means against the spread inside each branch.
set branch_means {}
set widest 0.0
set widest_gate ""
foreach gate [dict keys $gate_arrivals] {
  lassign [statistics [dict get $gate_arrivals $gate]] count low mean high spread
  lappend branch_means [list $gate $mean]
  if {$spread > $widest} {
    set widest $spread
    set widest_gate $gate
  }
}
set branch_means [lsort -real -index 1 $branch_means]
out ""
out "CLOCK GATES"
out [format "%d gated branches and the ungated one, branch means %.1f to %.1f ps, widest branch %.1f ps (%s)" \
  [dict size $gate_info] [lindex $branch_means 0 1] [lindex $branch_means end 1] $widest $widest_gate]
out [format "%-52s %5s %5s %7s %6s %7s %7s %7s %7s" gate regs after "gate in" gate behind min mean max]
set shown [concat [lrange $branch_means 0 5] [lrange $branch_means end-5 end]]
foreach entry $shown {
  set gate [lindex $entry 0]
  lassign [statistics [dict get $gate_arrivals $gate]] count low mean high
  if {$gate eq "ungated"} {
    out [format "%-52s %5d %5s %7s %6s %7s %7.1f %7.1f %7.1f" $gate $count - - - - $low $mean $high]
    continue
  }
  lassign [dict get $gate_info $gate] after gate_in gate_out
  out [format "%-52s %5d %5d %7.1f %6.1f %7.1f %7.1f %7.1f %7.1f" $gate $count $after $gate_in \
    [expr {$gate_out - $gate_in}] [expr {$mean - $gate_out}] $low $mean $high]
}

# EARLIEST AND LATEST REGISTERS
foreach {title name} [list EARLIEST $earliest LATEST $latest] {
  out ""
  out "$title REGISTER $name"
  out [format "%-44s %-22s %7s %6s %8s" stage cell arrival delay "net um"]
  set previous 0.0
  set pin [dict get $clock_pin_of $name]
  foreach stage [concat [clock_stages $pin] [list [list [get_full_name $pin] pin [dict get $arrival_of $name] 0.0]]] {
    lassign $stage cell master arrival wire
    out [format "%-44s %-22s %7.1f %6.1f %8.1f" $cell $master $arrival [expr {$arrival - $previous}] $wire]
    set previous $arrival
  }
}

# SKEW ON TIMING PATHS
# For the worst endpoints within the clock, the skew is the capture arrival less the launch
# arrival. A port counts from the register mean, where the port budgets start. The slack
# without the skew is what a tree with none would leave, before any change in reconvergence
# credit.
proc path_skews {delay} {
  global arrival_of pin_arrival_of traced_clock path_count register_mean
  set found {}
  set clock [get_clocks $traced_clock]
  foreach path [find_timing_paths -path_delay $delay -from $clock -to $clock -group_path_count $path_count -endpoint_path_count 1] {
    set class register
    set start [get_property $path startpoint]
    set launch [get_full_name [get_cells -quiet -of_objects $start]]
    if {$launch eq ""} {
      set launch [get_full_name $start]
      set launch_arrival $register_mean
      set class port
    } elseif {[dict exists $arrival_of $launch]} {
      set launch_arrival [dict get $arrival_of $launch]
    } elseif {[dict exists $pin_arrival_of $launch]} {
      set launch_arrival [dict get $pin_arrival_of $launch]
      set class macro
    } else {
      continue
    }
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin eq "" || $clock_pin eq "NULL"} {
      set capture [get_full_name [get_property $path endpoint]]
      set capture_arrival $register_mean
      set class port
    } else {
      set capture [get_full_name $clock_pin]
      if {[dict exists $pin_arrival_of $capture]} {
        set class macro
        set capture_arrival [dict get $pin_arrival_of $capture]
      } elseif {[dict exists $arrival_of [get_full_name [get_cells -of_objects $clock_pin]]]} {
        set capture_arrival [dict get $arrival_of [get_full_name [get_cells -of_objects $clock_pin]]]
      } else {
        continue
      }
    }
    lappend found [list [get_property $path slack] [expr {$capture_arrival - $launch_arrival}] $class $launch $capture]
  }
  return [lsort -real -index 0 $found]
}

out ""
out "SKEW ON TIMING PATHS OF $traced_clock AT SS"
out "Worst endpoints only. Within 50 counts those under 50 ps, and the skew range, gives and takes are taken over these."
out "Gives and takes count the endpoints that the skew moves by 5 ps or more."
out [format "%-6s %-9s %6s %8s %8s %8s %8s %9s %6s %6s" check ends paths worst "no skew" "skew lo" "skew hi" "within 50" gives takes]
set worst_paths {}
foreach {check delay sign} {setup max -1 hold min 1} {
  set paths [path_skews $delay]
  foreach class {register macro port all} {
    set slacks {}
    set skews {}
    set unskewed {}
    set within 0
    set gives 0
    set takes 0
    set worst ""
    foreach path $paths {
      lassign $path slack skew path_class
      if {$class ne "all" && $path_class ne $class} continue
      if {$worst eq ""} {
        set worst $path
      }
      lappend slacks $slack
      set without [expr {$slack + $sign * $skew}]
      lappend unskewed $without
      if {$slack < 50.0} {
        incr within
        lappend skews $skew
        if {$without < $slack - 5.0} {
          incr gives
        } elseif {$without > $slack + 5.0} {
          incr takes
        }
      }
    }
    if {![llength $slacks]} continue
    set range [expr {[llength $skews] ? [format "%8.1f %8.1f" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]] : [format "%8s %8s" - -]}]
    out [format "%-6s %-9s %6d %8.1f %8.1f %s %9d %6d %6d" $check $class [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$unskewed] $range $within $gives $takes]
    if {$class ne "all"} {
      lappend worst_paths $check $worst
    }
  }
}

foreach {check worst} $worst_paths {
  lassign $worst slack skew class launch capture
  out [format "%-6s %-9s %7.1f %+6.1f  %s -> %s" $check $class $slack $skew $launch $capture]
}

# Paths between the two ends of the spread: the earliest and the latest branches.
set early_gates {}
set late_gates {}
foreach entry [lrange $branch_means 0 4] {
  lappend early_gates [lindex $entry 0]
}
foreach entry [lrange $branch_means end-4 end] {
  lappend late_gates [lindex $entry 0]
}
proc branch_registers {gates} {
  global register_pins
  set cells {}
  foreach pin $register_pins {
    set stages [clock_stages $pin]
    set gate [gate_index $stages]
    set name [expr {$gate < 0 ? "ungated" : [lindex $stages $gate 0]}]
    if {$name in $gates} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}
set early_registers [branch_registers $early_gates]
set late_registers [branch_registers $late_gates]
out ""
out "PATHS BETWEEN THE FIVE EARLIEST AND THE FIVE LATEST BRANCHES"
foreach {label from to} [list "early to late" $early_registers $late_registers "late to early" $late_registers $early_registers] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      out [format "%-14s %-6s no path" $label $check]
      continue
    }
    set path [lindex $paths 0]
    out [format "%-14s %-6s %7.1f  %s -> %s" $label $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $channel
