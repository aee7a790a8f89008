# OVERFLOW REPORT ON THE GRADE'S SPARE CELLS
# Metal-only: no cell is added, removed, resized or moved, fill included. The edits rewire
# spare cells and a few pins of the start, the new flip-flops join the ring_clk chain, and
# only the nets whose pins changed are routed again, in the flow's layer range. Narrowing the
# range for this step reroutes every net that has a wire above it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ovf_start.odb ovf_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $::env(REPORTS_DIR)/ovf_changes.rpt w]

proc rpe_log {text} {
  global log
  puts $text
  puts $log $text
}

proc rpe_net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [join [lsort $pins] " "]
}

proc rpe_signal_nets {block} {
  return [lmap net [$block getNets] { expr {[$net isSpecial] ? [continue] : $net} }]
}

proc rpe_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rpe_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc rpe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
}
set start_pins {}
foreach net [rpe_signal_nets $block] {
  dict set start_pins [$net getName] [rpe_net_pins $net]
}
rpe_log "start: [dict size $start_cells] cells, [dict size $start_pins] signal nets"

global_route -start_incremental

# EDITS
source $::env(OVF_EDITS)
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfh* [$inst getName]] && [[$inst findITerm D] getNet] ne "NULL" &&
      ![string match spare_* [[[$inst findITerm D] getNet] getName]]} {
    lappend new_flops $inst
  }
}
rpe_log "edits: [llength $new_flops] spare flip-flops take the new registers"

# SCAN
# The new flip-flops go into the ring_clk chain, the last one, one at a time where each adds
# the least wire. A link between flip-flops on different clock leaves costs 20 um more, since
# there is no hold buffer to add. Scan enable comes from the net of the next flip-flop.
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out*}]]
set ring_chain [expr {$chain_count - 1}]
set leaf_penalty [expr {20 * $dbu}]

proc rpe_trace_chain {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        return [lreverse $flops]
      }
    }
    set driver [rpe_driver $net]
    if {$driver eq ""} {
      utl::error FLW 41 "Scan chain $index is broken at net [$net getName]."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 42 "Scan chain $index passes [$inst getName] ($master)."
    }
  }
  utl::error FLW 43 "Scan chain $index does not end."
}

# The flip-flop or port whose output reaches an SI net through the chain's buffers
proc rpe_chain_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [rpe_driver $net]
    if {$driver eq ""} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc rpe_place_of {source} {
  lassign $source kind object
  if {$kind eq "flop"} {
    return [rpe_centre $object]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rpe_leaf {source} {
  lassign $source kind object
  if {$kind ne "flop"} {
    return ""
  }
  return [[[$object findITerm CLK] getNet] getName]
}

set chain [rpe_trace_chain $block $ring_chain]
set start_length [llength $chain]
foreach inst $new_flops {
  set place [rpe_centre $inst]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  set best ""
  set position 0
  foreach next $chain {
    set source [rpe_chain_source [[$next findITerm SI] getNet]]
    set before [rpe_place_of $source]
    set after [rpe_centre $next]
    set cost [expr {[rpe_distance $before $place] + [rpe_distance $place $after] - [rpe_distance $before $after]}]
    if {[rpe_leaf $source] ne $leaf} {
      incr cost $leaf_penalty
    }
    if {[[[$next findITerm CLK] getNet] getName] ne $leaf} {
      incr cost $leaf_penalty
    }
    if {$best eq "" || $cost < $best_cost} {
      set best [list $position $next]
      set best_cost $cost
    }
    incr position
  }
  lassign $best position next
  set before [[$next findITerm SI] getNet]
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $before
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  set chain [linsert $chain $position $inst]
  rpe_log [format "scan: %s on chain %d at %d, before %s, %.1f um more wire" [$inst getName] $ring_chain $position \
    [$next getName] [expr {double($best_cost) / $dbu}]]
}
rpe_log "scan: chain $ring_chain from $start_length to [llength [rpe_trace_chain $block $ring_chain]] flip-flops"
orfs_write_db $::env(RESULTS_DIR)/ovf_1_edits.odb

# NO CELL CHANGED
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    rpe_log "cell added: $name"
    incr changed
    continue
  }
  lassign [dict get $start_cells $name] location orient master status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    rpe_log "cell changed: $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  rpe_log "cells: [llength [$block getInsts]] against [dict size $start_cells] at the start"
  incr changed
}
if {$changed} {
  close $log
  utl::error FLW 44 "The change added, moved or resized $changed cells."
}

# ROUTING
set touched {}
foreach net [rpe_signal_nets $block] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [rpe_net_pins $net]} {
    lappend touched $net
  }
}
rpe_log "route: [llength $touched] nets with changed pins"
foreach net $touched {
  rpe_log "  net: [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/ovf_route_drc.rpt -verbose 1

orfs_write_db $::env(RESULTS_DIR)/ovf_2_route.odb

set rerouted 0
foreach net [rpe_signal_nets $block] {
  if {[lsearch -exact $touched $net] < 0 && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    rpe_log "unrouted: [$net getName]"
    incr rerouted
  }
}
if {$rerouted} {
  close $log
  utl::error FLW 45 "$rerouted nets that the change did not touch lost their wires."
}

# WRITE
global_connect
close $log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/ovf_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
