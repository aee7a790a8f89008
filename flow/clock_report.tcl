# CLOCK ARRIVALS BY SINK GROUP
# Late rising arrival at the clock pins of each group of the plan's clock tree section, in ps.
proc rpe_arrival_stats {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return [list 0 0 0 0]
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

proc rpe_clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/CLK]
  }
  return $pins
}

set register_pins {clk {} ring_clk {}}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks]} {
    dict lappend register_pins [get_name [lindex $clocks 0]] $pin
  }
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      lappend macro_pins $pin
    }
  }
}
set gate_pins [rpe_clock_pins_of [get_cells * -filter "ref_name =~ ICG*"]]

# Port registers: those that an input port reaches, or that drive an output port, through
# buffers and inverters only
proc rpe_port_registers {port} {
  set registers {}
  set pending [list [get_nets [get_full_name $port]]]
  set output [expr {[get_property $port direction] eq "output"}]
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      set pins [get_pins -quiet -of_objects $net -filter [expr {$output ? "direction == output" : "direction == input"}]]
      foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
          lappend registers $cell
        } elseif {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          set side [expr {$output ? "direction == input" : "direction == output"}]
          foreach other [get_pins -of_objects $cell -filter $side] {
            lappend next [get_nets -of_objects $other]
          }
        }
      }
    }
    set pending $next
  }
  return $registers
}

set edges {west {prop_*} east {pool_*} north {axi_*} south {ring_d*}}
set groups [list "clk registers" [dict get $register_pins clk] "ring_clk registers" [dict get $register_pins ring_clk] \
  "macro clock pins" $macro_pins "clock gates" $gate_pins]
foreach {edge pattern} $edges {
  set cells {}
  foreach port [get_ports $pattern] {
    lappend cells {*}[rpe_port_registers $port]
  }
  set cells [lsort -unique $cells]
  lappend groups "port registers $edge" [rpe_clock_pins_of $cells]
}

set channel [open $::env(REPORTS_DIR)/6_clock_arrivals.rpt w]
puts $channel [format "%-26s %6s %8s %8s %8s %8s" group pins min mean max spread]
foreach {name pins} $groups {
  lassign [rpe_arrival_stats $pins] count low mean high
  puts $channel [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high [expr {$high - $low}]]
}

# What the latest clk register's latency is made of
set latest ""
set latest_arrival -1
foreach pin [dict get $register_pins clk] {
  if {![llength [get_pins -quiet [get_full_name [$pin instance]]/D]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $latest_arrival} {
    set latest $pin
    set latest_arrival $arrival
  }
}
close $channel
if {$latest ne ""} {
  report_checks -path_delay max -to [get_pins [get_full_name [$latest instance]]/D] \
    -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/6_clock_arrivals.rpt
}
