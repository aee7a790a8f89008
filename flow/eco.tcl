# CHANGE ORDER ON THE FROZEN LAYOUT
# No cell of the start may move: legalization and repair run with the start's cells LOCKED,
# and only a change of threshold, which keeps the footprint, reaches them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set log [open $::env(REPORTS_DIR)/eco_changes.rpt w]

proc rpe_log {text} {
  global log
  puts $text
  puts $log $text
}

proc rpe_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rpe_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Pins of a net as text, to find the nets that the change touches
proc rpe_net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [join [lsort $pins] " "]
}

proc rpe_signal_nets {block} {
  return [lmap net [$block getNets] { expr {[$net isSpecial] ? [continue] : $net} }]
}

remove_fillers

# START STATE
# The cells of the start carry user flag 1, which a renamed spare keeps and a new cell lacks.
set start_place {}
foreach inst [$block getInsts] {
  $inst setUserFlag1
  dict set start_place $inst [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getName]]
}
set start_pins {}
foreach net [rpe_signal_nets $block] {
  dict set start_pins [$net getName] [rpe_net_pins $net]
}
rpe_log "start: [dict size $start_place] cells, [dict size $start_pins] signal nets"

global_route -start_incremental

# LOGIC PATCH
source $::env(ECO_PATCH)
rpe_log "patch: [llength $eco_added] cells added, [llength $eco_removed] removed"

# PLACES OF THE NEW CELLS
# A clock or scan enable pin stays out of the centre, because those nets span the die.
proc rpe_tree_root {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk ring_clk scan_en}} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc rpe_pin_centre {inst places} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [rpe_tree_root $net]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $places $neighbour]} {
        lassign [dict get $places $neighbour] x y
      } elseif {[$neighbour isPlaced]} {
        lassign [rpe_centre $neighbour] x y
      } else {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# New cells that talk only to other new cells find their place in later passes. A place once
# found is kept, so that a new net that fans out far, such as a register bit read in four
# lanes, does not pull each lane's gates towards the middle.
set places {}
for {set pass 0} {$pass < 4} {incr pass} {
  set found {}
  foreach inst $eco_added {
    if {[dict exists $places $inst]} continue
    set place [rpe_pin_centre $inst $places]
    if {[llength $place]} {
      dict set found $inst $place
    }
  }
  set places [dict merge $places $found]
}
foreach inst $eco_added {
  if {![dict exists $places $inst]} {
    utl::error FLW 20 "New cell [$inst getName] has no placed neighbour."
  }
}

proc rpe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc rpe_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [rpe_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return ""
}

# SPARE CELLS
# A spare serves a new cell of the same function at any drive or threshold. It takes the
# cell's connections and name, so that registers keep the names of the synthesized netlist
# and only free spares are named spare_*. Its own inputs were on tie nets and its clock on a
# leaf of the group's clock.
# A gate takes a spare only within this reach (um) of its place. Further off, the wire to the
# spare and back costs more than a new cell: a lane's home bucket lost 250 ps to a spare 30 um
# away. Flip-flops and clock gates always take a spare, because spares are already on the tree.
set spare_reach 15

proc rpe_function {master} {
  if {[regexp {^([A-Z]+[0-9]*)x[0-9p]+(DC)?_ASAP7_75t_} $master -> function]} {
    return $function
  }
  return $master
}

set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_} [$inst getName] -> group kind] || $kind eq "tie"} continue
  dict lappend free_spares [rpe_function [[$inst getMaster] getName]] $inst
}

set eco_cells {}
set spare_count 0
foreach inst $eco_added {
  set master [[$inst getMaster] getName]
  set function [rpe_function $master]
  set place [dict get $places $inst]
  set clock_pin [$inst findITerm CLK]
  set clock [expr {$clock_pin eq "NULL" ? "" : [rpe_clock_port [$clock_pin getNet]]}]
  set reach [expr {$clock eq "" ? $spare_reach * [$block getDbUnitsPerMicron] : 1e12}]
  set best ""
  if {[dict exists $free_spares $function]} {
    foreach spare [dict get $free_spares $function] {
      set spare_clock [$spare findITerm CLK]
      if {$clock ne "" && $clock ne [rpe_clock_port [$spare_clock getNet]]} continue
      set distance [rpe_distance $place [rpe_centre $spare]]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    lappend eco_cells $inst
    continue
  }
  dict set free_spares $function [lsearch -all -inline -not -exact [dict get $free_spares $function] $best]
  set name [$inst getName]
  set spare_name [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$best findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $best rename $name
  rpe_log [format "spare: %-40s %-22s as %s (%.1f um away)" $spare_name [[$best getMaster] getName] $name \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  lappend eco_cells $best
  incr spare_count
}
rpe_log "spares: $spare_count of [llength $eco_added] new cells taken from spares"

# CLOCK AND SCAN ENABLE PINS
# The patch hangs these pins on the root of their tree: each moves to the net of that tree
# with the nearest sink.
proc rpe_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

set tree_sinks {}
set moved_pins 0
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || ![rpe_tree_root $net]} continue
    set root [$net getName]
    if {![dict exists $tree_sinks $root]} {
      set sinks {}
      foreach tree_net [rpe_tree_nets $net] {
        foreach sink [$tree_net getITerms] {
          set sink_inst [$sink getInst]
          if {![$sink isInputSignal] || [regexp {^(BUF|CKBUF|HB)} [[$sink_inst getMaster] getName]]} continue
          if {[lsearch -exact $eco_cells $sink_inst] >= 0} continue
          lappend sinks [list {*}[rpe_centre $sink_inst] $tree_net]
        }
      }
      dict set tree_sinks $root $sinks
    }
    set place [rpe_centre $inst]
    set best ""
    foreach sink [dict get $tree_sinks $root] {
      lassign $sink x y tree_net
      set distance [rpe_distance $place [list $x $y]]
      if {$best eq "" || $distance < $best_distance} {
        set best $tree_net
        set best_distance $distance
      }
    }
    if {$best ne "" && $best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_pins
      rpe_log "tree: [$inst getName]/[[$iterm getMTerm] getName] from $root to [$best getName]"
    }
  }
}
rpe_log "tree: $moved_pins clock and scan enable pins moved to the nearest net of their tree"

# NEW CLOCK GATES
# A new clock gate drives its flip-flops straight, with no branch of its own behind it. On the
# leaf of its nearest sink its flip-flops came 55 ps after the register mean at SS, and a 1x
# gate gave them a 66 ps edge at TT. So it is taken one level above that leaf, as the tree's
# own gates are. On the frozen block of release 1.5 a 3x gate there still gave the hash salt's
# ten flip-flops a 62.6 ps edge at TT, so it becomes a 5x gate. It may then move by a site or
# two in legalization, which a spare that the change takes may do.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst $eco_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [rpe_driver $net]
  if {$driver ne "" && [regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
    set upper [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    rpe_log "clock gate: [$inst getName]/CLK from [$net getName] up to [$upper getName]"
  }
  $inst swapMaster $gate_master
  $inst clearUserFlag1
}

# SCAN CHAINS
# Each chain is traced back from its scan output. A new flip-flop goes in where it adds the
# least wire, between two flip-flops of a chain of its clock, so that no chain changes its end.
# ring_clk flip-flops go on the last chain. The clk chains end within one flip-flop of each
# other: a chain takes no more than its share, and the last flip-flops go to the chains that
# still lack theirs.
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out*}]]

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
      utl::error FLW 21 "Scan chain $index is broken at net [$net getName]."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 22 "Scan chain $index passes [$inst getName] ($master)."
    }
    if {$net eq "NULL"} {
      utl::error FLW 23 "Scan chain $index has an open SI at [$inst getName]."
    }
  }
  utl::error FLW 24 "Scan chain $index does not end."
}

proc rpe_source_place {net} {
  set driver [rpe_driver $net]
  if {$driver ne ""} {
    return [rpe_centre [$driver getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  dict set chains $index [rpe_trace_chain $block $index]
}
set new_flops {clk {} ring_clk {}}
foreach inst $eco_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [rpe_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $new_flops $clock]} {
    utl::error FLW 25 "New flip-flop [$inst getName] has no clock port behind it."
  }
  dict lappend new_flops $clock $inst
}

# Shares of the clk chains
set core_chains [expr {$chain_count - 1}]
set total [llength [dict get $new_flops clk]]
for {set index 0} {$index < $core_chains} {incr index} {
  incr total [llength [dict get $chains $index]]
}
set floor [expr {$total / $core_chains}]
set ceiling [expr {$floor + ($total % $core_chains ? 1 : 0)}]
set wanted {}
for {set index 0} {$index < $core_chains} {incr index} {
  dict set wanted $index [expr {max(0, $floor - [llength [dict get $chains $index]])}]
}

set spliced 0
foreach clock {clk ring_clk} {
  set pending [llength [dict get $new_flops $clock]]
  foreach inst [dict get $new_flops $clock] {
    if {$clock eq "ring_clk"} {
      set candidates [list $core_chains]
    } else {
      set owed [tcl::mathop::+ {*}[dict values $wanted]]
      set candidates {}
      for {set index 0} {$index < $core_chains} {incr index} {
        set length [llength [dict get $chains $index]]
        if {$length >= $ceiling || ($owed >= $pending && [dict get $wanted $index] == 0)} continue
        lappend candidates $index
      }
    }
    set place [rpe_centre $inst]
    set best ""
    foreach index $candidates {
      set position 0
      foreach flop [dict get $chains $index] {
        set before [rpe_source_place [[$flop findITerm SI] getNet]]
        set after [rpe_centre $flop]
        set cost [expr {[rpe_distance $before $place] + [rpe_distance $place $after] - [rpe_distance $before $after]}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $index $position $flop]
          set best_cost $cost
        }
        incr position
      }
    }
    lassign $best index position next
    set before [[$next findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $before
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $qn
    dict set chains $index [linsert [dict get $chains $index] $position $inst]
    if {$index < $core_chains && [dict get $wanted $index] > 0} {
      dict incr wanted $index -1
    }
    incr pending -1
    incr spliced
    rpe_log [format "scan: %s on chain %d at %d, before %s, %.1f um more wire" [$inst getName] $index $position \
      [$next getName] [expr {double($best_cost) / [$block getDbUnitsPerMicron]}]]
  }
}
set lengths [lmap index [dict keys $chains] { llength [dict get $chains $index] }]
rpe_log "scan: $spliced flip-flops spliced in, chain lengths $lengths"

# PLACEMENT
# Every cell of the start is LOCKED while legalization runs, so that only new cells move.
proc rpe_lock_start {block} {
  set status {}
  foreach inst [$block getInsts] {
    if {[$inst getUserFlag1]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $status
}

proc rpe_unlock {status} {
  dict for {inst old} $status {
    $inst setPlacementStatus $old
  }
}

proc rpe_legalize {block} {
  set status [rpe_lock_start $block]
  detailed_placement
  rpe_unlock $status
  check_placement -verbose
}

# Start cells that moved, changed master or were removed
proc rpe_start_changes {block start_place} {
  set moved {}
  set resized {}
  set present {}
  foreach inst [$block getInsts] {
    if {![$inst getUserFlag1]} continue
    dict set present $inst 1
    lassign [dict get $start_place $inst] location orient master name
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved [$inst getName]
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized "$name $master -> [[$inst getMaster] getName]"
    }
  }
  set removed [lmap inst [dict keys $start_place] { expr {[dict exists $present $inst] ? [continue] : [lindex [dict get $start_place $inst] 3]} }]
  return [list $moved $resized $removed]
}

rpe_legalize $block

# ROUTING
# Nets whose pins changed lose their wires and are routed again; the router keeps every other
# wire it can.
proc rpe_touched_nets {block start_pins} {
  set touched {}
  foreach net [rpe_signal_nets $block] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [rpe_net_pins $net]} {
      lappend touched $net
    }
  }
  return $touched
}

proc rpe_route {block touched} {
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

set touched [rpe_touched_nets $block $start_pins]
rpe_log "route: [llength $touched] nets touched by the change"
rpe_route $block $touched

# REPAIR
# Slew and load limits, then setup and hold with the flow's margins, on extracted wires at
# both corners. Start cells stay LOCKED, so repair adds buffers and sizes new cells but moves
# nothing of the start.
proc rpe_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc rpe_slack_line {label} {
  with_output_to_variable setup { report_worst_slack -max -digits 1 }
  with_output_to_variable setup_total { report_tns -max -digits 1 }
  with_output_to_variable hold { report_worst_slack -min -digits 1 }
  with_output_to_variable hold_total { report_tns -min -digits 1 }
  rpe_log "timing $label: [string trim $setup], [string trim $setup_total], [string trim $hold], [string trim $hold_total]"
}

rpe_extract eco_routed
rpe_slack_line "after routing"
set cells_before [llength [$block getInsts]]
foreach net [rpe_signal_nets $block] {
  dict set repair_pins [$net getName] [rpe_net_pins $net]
}
# Nets that the change left alone are dont_touch during repair, so that the flow's hold margin
# pads only the paths that the change made, not the start's own.
set held {}
set touched_set {}
foreach net $touched {
  dict set touched_set $net 1
}
foreach net [rpe_signal_nets $block] {
  if {![dict exists $touched_set $net] && ![$net isDoNotTouch]} {
    lappend held [$net getName]
  }
}
set_dont_touch [get_nets $held]
set status [rpe_lock_start $block]
global_route -start_incremental
repair_design
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
rpe_unlock $status

# A path that the change made late may still miss setup where only cells of the start can
# give time. Those may change threshold, which keeps their footprint and pins, so nothing
# moves and no wire changes.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap
unset_dont_touch [get_nets $held]
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
set repair_touched [rpe_touched_nets $block $repair_pins]
rpe_log "repair: $repair_cells cells added, [llength $repair_touched] nets touched"
if {[llength $repair_touched]} {
  rpe_legalize $block
  rpe_route $block [rpe_touched_nets $block $repair_pins]
  rpe_extract eco_repaired
  rpe_slack_line "after repair"
} else {
  global_route -end_incremental
}

# Routing the repair can leave a path of the change a few picoseconds late on the new
# extraction (-1.0 ps on the bad key counter at the frozen block of release 1.5). A last round
# swaps thresholds only, which keeps every footprint and pin, so no wire changes. Its margin of
# 5 ps stands for the difference between this extraction and the sign-off's.
repair_timing -setup -setup_margin 5 -sequence vt_swap
rpe_slack_line "after threshold swap"

# RECORD
lassign [rpe_start_changes $block $start_place] moved resized removed
rpe_log "start cells moved: [llength $moved]"
foreach name $moved {
  rpe_log "  moved: $name"
}
rpe_log "start cells resized: [llength $resized]"
foreach line $resized {
  rpe_log "  resized: $line"
}
rpe_log "start cells removed: [llength $removed]"
foreach name $removed {
  rpe_log "  removed: $name"
}
set added [lmap inst [$block getInsts] { expr {[$inst getUserFlag1] ? [continue] : [$inst getName]} }]
rpe_log "cells added: [llength $added]"
foreach name [lsort $added] {
  rpe_log "  added: $name"
}
set rerouted [rpe_touched_nets $block $start_pins]
rpe_log "nets with changed pins: [llength $rerouted]"
foreach net $rerouted {
  rpe_log "  net: [$net getName]"
}
if {[llength $moved]} {
  close $log
  utl::error FLW 26 "[llength $moved] cells of the start moved."
}

# FILL AND WRITE
foreach inst [$block getInsts] {
  $inst clearUserFlag1
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
close $log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
