# SCAN ORDER BY CLOCK BRANCH
# The chains were stitched by location before the tree existed, so most neighbours hang on
# different leaves, and the early and late derates on their unshared clock paths cost the
# shift paths their hold slack. Here each chain is stitched again in the order of the built
# tree: the flip-flops of one leaf net (leaf buffer or clock gate output) follow each other, and
# leaves follow their siblings. Chains keep their ports, their clock and their length, and SI
# of each flip-flop still reads QN of the one before.
set block [ord::get_db_block]
set async_ports {rst_n ring_rst_n}
set clock_of_chain [lrepeat 15 clk]
lappend clock_of_chain ring_clk

proc rpe_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc rpe_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and inverters: the repairs put pairs of inverters on scan links too
proc rpe_is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Trace a net back through buffers, inverters and clock gates
proc rpe_source {net through_gates} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [rpe_driver_of $net]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[rpe_is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {none {}}
}

# Whether a net reaches a functional output, directly or through repeaters. The scan outputs
# do not count, because the chains leave them.
proc rpe_reaches_port {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [rpe_is_repeater [$iterm getInst]]} {
      if {[rpe_reaches_port [[rpe_output_of [$iterm getInst]] getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc rpe_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rpe_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# TRACE THE CHAINS
# Each chain is followed back from scan_out to scan_in. The repeaters between neighbours are
# kept in links, and tail is the pin or port on the last QN net that leads to scan_out.
proc rpe_port_centre {net} {
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rpe_sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set members {}
set entry {}
set exit {}
set chains {}
set heads {}
set tails {}
set links {}
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count != 16} {
  utl::error FLW 21 "Found $chain_count scan outputs, not 16."
}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set tail $port
  set tail_open 1
  set chain {}
  while {1} {
    if {$net eq "NULL"} {
      utl::error FLW 22 "Scan chain $index is open."
    }
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} {
      break
    }
    set driver [rpe_driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 23 "Scan chain $index has an undriven net [$net getName]."
    }
    set inst [$driver getInst]
    if {[rpe_is_repeater $inst]} {
      lappend links $inst
      set tail_pin [$inst findITerm A]
      # The tail moves back only over repeaters that drive nothing but the scan output's path:
      # a repeater that also drives logic stays wired as it is.
      if {![llength $chain] && $tail_open && [rpe_sink_count $net] == 1} {
        set tail $tail_pin
      } else {
        set tail_open 0
      }
      set net [$tail_pin getNet]
      continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
      utl::error FLW 24 "Scan chain $index passes [$inst getName]/[[$driver getMTerm] getName]."
    }
    lappend chain $inst
    set net [[$inst findITerm SI] getNet]
  }
  set chain [lreverse $chain]
  lappend chains $chain
  set head [[[lindex $chain 0] findITerm SI] getNet]
  lappend heads $head
  lappend tails $tail

  # Where the chain enters and leaves: the cell that drives its head net or takes its tail
  set driver [rpe_driver_of $head]
  lappend entry [expr {$driver ne "NULL" ? [rpe_centre [$driver getInst]] : [rpe_port_centre $net]}]
  lappend exit [expr {$tail ne $port ? [rpe_centre [$tail getInst]] : [rpe_port_centre [$port getNet]]}]
  foreach inst $chain {
    dict set members $inst $index
  }
}

# Neighbours that share a leaf net, and the length of the links in um
proc rpe_link_figures {chains entry exit} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set shared 0
  set pairs 0
  set length 0
  set longest 0
  foreach chain $chains from $entry to $exit {
    set points [list $from {*}[lmap inst $chain { rpe_centre $inst }] $to]
    for {set position 1} {$position < [llength $points]} {incr position} {
      set distance [rpe_distance [lindex $points [expr {$position - 1}]] [lindex $points $position]]
      set length [expr {$length + $distance}]
      set longest [expr {max($longest, $distance)}]
    }
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set before [[[lindex $chain [expr {$position - 1}]] findITerm CLK] getNet]
      set after [[[lindex $chain $position] findITerm CLK] getNet]
      incr pairs
      if {$before eq $after} {
        incr shared
      }
    }
  }
  return [list $shared $pairs [expr {$length / $dbu}] [expr {$longest / $dbu}]]
}
lassign [rpe_link_figures $chains $entry $exit] shared_before pair_count length_before longest_before

# SYNCHRONIZERS
# A first stage takes D from a flip-flop of the other clock or from an asynchronous port, and
# a second stage takes D from a first stage. Neither may end a chain.
set synchronizer {}
dict for {inst index} $members {
  set clock [lindex $clock_of_chain $index]
  lassign [rpe_source [[$inst findITerm D] getNet] 0] kind source
  if {($kind eq "port" && $source in $async_ports) ||
      ($kind eq "inst" && [dict exists $members $source] &&
       [lindex $clock_of_chain [dict get $members $source]] ne $clock)} {
    dict set synchronizer $inst 1
  }
}
dict for {inst flag} $synchronizer {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set next [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [dict exists $members $next]} {
      dict set synchronizer $next 1
    }
  }
}

proc rpe_can_end {inst synchronizer} {
  return [expr {![dict exists $synchronizer $inst] && ![rpe_reaches_port [[$inst findITerm QN] getNet]]}]
}

# ORDER ALONG THE TREE
# The flip-flops of a leaf net are ordered by nearest neighbour, and the groups under a net
# are joined nearest end first, each turned round where its far end is nearer.
proc rpe_order_points {insts start} {
  set left {}
  foreach inst $insts {
    lappend left $inst [rpe_centre $inst]
  }
  set order {}
  set here $start
  while {[llength $left]} {
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $left]} {incr index 2} {
      set distance [rpe_distance $here [lindex $left [expr {$index + 1}]]]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend order [lindex $left $best]
    set here [lindex $left [expr {$best + 1}]]
    set left [lreplace $left $best [expr {$best + 1}]]
  }
  return $order
}

proc rpe_walk {net start depth wanted} {
  if {$depth > 40} {
    utl::error FLW 25 "Clock net [$net getName] is deeper than 40 levels."
  }
  set sinks {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [dict exists $wanted $inst]} {
      lappend sinks $inst
    } elseif {($pin eq "CLK" && [string match ICG* $master]) || [rpe_is_repeater $inst]} {
      set output [rpe_output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set group [rpe_walk [$output getNet] [rpe_centre $inst] [expr {$depth + 1}] $wanted]
        if {[llength $group]} {
          lappend groups $group
        }
      }
    }
  }
  if {[llength $sinks]} {
    lappend groups [rpe_order_points $sinks $start]
  }

  set order {}
  set here $start
  while {[llength $groups]} {
    set best -1
    set best_distance 0
    set best_reversed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      foreach reversed {0 1} end [list [lindex $group 0] [lindex $group end]] {
        set distance [rpe_distance $here [rpe_centre $end]]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
          set best_reversed $reversed
        }
      }
    }
    set group [lindex $groups $best]
    if {$best_reversed} {
      set group [lreverse $group]
    }
    lappend order {*}$group
    set here [rpe_centre [lindex $group end]]
    set groups [lreplace $groups $best $best]
  }
  return $order
}

# SLICES TO PORTS
# The walk of each clock is cut into slices of the old chain lengths. Each slice goes to a
# chain of its own length whose scan_in and scan_out lie nearest its two ends, turned round
# where that is shorter, the cheapest pairs first. So every chain keeps its length, and with
# it the polarity of its output.
set new_chains [lrepeat $chain_count {}]
foreach clock {clk ring_clk} {
  set wanted {}
  set old {}
  set indices {}
  for {set index 0} {$index < $chain_count} {incr index} {
    if {[lindex $clock_of_chain $index] ne $clock} continue
    foreach inst [lindex $chains $index] {
      dict set wanted $inst 1
    }
    lappend old {*}[lindex $chains $index]
    lappend indices $index
  }
  set port_net [[$block findBTerm $clock] getNet]
  set order [rpe_walk $port_net [rpe_centre [lindex $old 0]] 0 $wanted]
  if {[llength $order] != [llength $old]} {
    utl::error FLW 26 "The $clock tree reaches [llength $order] of the [llength $old] flip-flops on its chains."
  }

  set slices {}
  set start 0
  foreach index $indices {
    set length [llength [lindex $chains $index]]
    lappend slices [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  set pairs {}
  for {set slice_index 0} {$slice_index < [llength $slices]} {incr slice_index} {
    set slice [lindex $slices $slice_index]
    set first [rpe_centre [lindex $slice 0]]
    set last [rpe_centre [lindex $slice end]]
    foreach index $indices {
      if {[llength [lindex $chains $index]] != [llength $slice]} continue
      set forward [expr {[rpe_distance [lindex $entry $index] $first] + [rpe_distance $last [lindex $exit $index]]}]
      set backward [expr {[rpe_distance [lindex $entry $index] $last] + [rpe_distance $first [lindex $exit $index]]}]
      lappend pairs [list [expr {min($forward, $backward)}] $slice_index $index [expr {$backward < $forward}]]
    }
  }
  set taken_slices {}
  set taken_chains {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost slice_index index reversed
    if {[dict exists $taken_slices $slice_index] || [dict exists $taken_chains $index]} continue
    set slice [lindex $slices $slice_index]
    if {$reversed} {
      set slice [lreverse $slice]
    }
    lset new_chains $index $slice
    dict set taken_slices $slice_index 1
    dict set taken_chains $index 1
  }
}

# Each chain ends on its last flip-flop that can end one
set ordered {}
set index 0
foreach chain $new_chains {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {[rpe_can_end [lindex $chain $last] $synchronizer]} break
  }
  if {$last < 0} {
    utl::error FLW 27 "Scan chain $index has no flip-flop to end on."
  }
  lappend ordered [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  incr index
}
set new_chains $ordered

# STITCH AGAIN
# Every SI and every tail is taken off first, so that no pin is wired twice on the way.
set touched {}
dict for {inst index} $members {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
  }
  $iterm disconnect
}
foreach tail $tails {
  if {[$tail getNet] ne "NULL"} {
    lappend touched [[$tail getNet] getName]
  }
  $tail disconnect
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tclock\tinstance"
set index 0
foreach chain $new_chains head $heads tail $tails {
  set previous $head
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $qn connect $previous
    }
    puts $report "$index\t$position\t[lindex $clock_of_chain $index]\t[$inst getName]"
    incr position
  }
  $tail connect $previous
  incr index
}
close $report

# Repeaters left with no load go, and so do the nets that they and the old links leave dangling
set removed 0
foreach inst $links {
  set net [[rpe_output_of $inst] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL"} {
    lappend touched [$input getName]
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
set dropped 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  odb::dbNet_destroy $net
  incr dropped
}

lassign [rpe_link_figures $new_chains $entry $exit] shared_after pair_count_after length_after longest_after
set index 0
foreach chain $new_chains {
  puts "Scan chain $index: [llength $chain] flip-flops on [lindex $clock_of_chain $index]"
  incr index
}
puts [format "Scan order: neighbours on one leaf net %d of %d before, %d of %d after" \
  $shared_before $pair_count $shared_after $pair_count_after]
puts [format "Scan links: %.0f um before, %.0f um after, longest %.0f um before, %.0f um after" \
  $length_before $length_after $longest_before $longest_after]
puts "Scan links: $removed repeaters and $dropped nets removed"
