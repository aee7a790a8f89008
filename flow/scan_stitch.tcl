# SCAN CHAINS
# Chains 0 to 14 take the clk flip-flops in vertical strips of equal count, and chain 15 the
# ring_clk flip-flops, each stitched by location after the first global placement. SI of each
# flip-flop reads QN of the one before, so every other flip-flop of a chain holds its value
# inverted. No chain ends on a synchronizer.
set block [ord::get_db_block]
set core_chains 15
set async_ports {rst_n ring_rst_n}

# Trace a net back through buffers, inverters and clock gates
proc rpe_source {net through_gates} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {none {}}
}

proc rpe_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# FLIP-FLOPS BY CLOCK
set clock_of {}
set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [rpe_source [[$inst findITerm CLK] getNet] 1] kind clock
  if {$kind ne "port" || ![dict exists $flops $clock]} {
    utl::error FLW 3 "Scan flip-flop [$inst getName] has no clock port behind it."
  }
  dict set clock_of $inst $clock
  dict lappend flops $clock $inst
}

# Synchronizer stages: D comes from a flip-flop of the other clock or from an asynchronous port
set synchronizer {}
foreach inst [dict keys $clock_of] {
  lassign [rpe_source [[$inst findITerm D] getNet] 0] kind source
  if {($kind eq "port" && $source in $async_ports) ||
      ($kind eq "inst" && [dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $inst])} {
    dict set synchronizer $inst 1
  }
}
foreach inst [dict keys $synchronizer] {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set next [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [dict exists $clock_of $next]} {
      dict set synchronizer $next 1
    }
  }
}

# ORDER BY LOCATION
proc rpe_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc rpe_serpentine {insts strips} {
  set placed [lmap inst $insts { list {*}[rpe_centre $inst] $inst }]
  set placed [lsort -integer -index 0 $placed]
  set chains {}
  set total [llength $placed]
  set start 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set end [expr {($strip + 1) * $total / $strips}]
    set column [lsort -integer -index 1 [lrange $placed $start [expr {$end - 1}]]]
    if {$strip % 2} {
      set column [lreverse $column]
    }
    lappend chains [lmap entry $column { lindex $entry 2 }]
    set start $end
  }
  return $chains
}

set chains [concat [rpe_serpentine [dict get $flops clk] $core_chains] [rpe_serpentine [dict get $flops ring_clk] 1]]

# A chain ends on a flip-flop that is no synchronizer and drives no port
proc rpe_can_end {inst synchronizer} {
  if {[dict exists $synchronizer $inst]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tclock\tinstance"
set index 0
foreach chain $chains {
  if {![llength $chain]} {
    utl::error FLW 4 "Scan chain $index is empty."
  }
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {[rpe_can_end [lindex $chain $last] $synchronizer]} break
  }
  if {$last < 0} {
    utl::error FLW 5 "Scan chain $index has no flip-flop to end on."
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [rpe_net_of $block [$inst findITerm QN] "scan_chain_${index}_$position"]
    puts $report "$index\t$position\t[dict get $clock_of $inst]\t[$inst getName]"
    incr position
  }

  # scan_out leaves its tie cell for the end of the chain
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $index: [llength $chain] flip-flops on [dict get $clock_of [lindex $chain 0]]"
  incr index
}
close $report
