# SCAN ENABLE TREE
# scan_en reaches every scan flip-flop and clock gate. Placement buffers it where its limits
# ask; any net of the tree that still drives more than 32 pins is split here into clusters by
# location, each behind a buffer at the middle of its pins, level by level. Later placement
# steps legalize the buffers.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set fanout 32

proc rpe_sinks {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc rpe_pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split one net into clusters of at most $fanout pins, in vertical strips
proc rpe_split {block buffer net fanout} {
  set sinks [rpe_sinks $net]
  set count [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  set strips [expr {max(1, int(sqrt($count)))}]
  set placed [lsort -integer -index 0 [lmap iterm $sinks { list {*}[rpe_pin_centre $iterm] $iterm }]]
  set per_strip [expr {([llength $placed] + $strips - 1) / $strips}]
  set buffers 0
  for {set start 0} {$start < [llength $placed]} {incr start $per_strip} {
    set column [lsort -integer -index 1 [lrange $placed $start [expr {$start + $per_strip - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $fanout} {
      set group [lrange $column $first [expr {$first + $fanout - 1}]]
      # Buffer and net take different names, because a netlist reader may refuse one name for both
      set index [incr ::rpe_tree_count]
      set leaf [odb::dbNet_create $block scan_en_tree_$index]
      set inst [odb::dbInst_create $block $buffer scan_en_buf_$index]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry x y iterm
        $iterm disconnect
        $iterm connect $leaf
        incr sum_x $x
        incr sum_y $y
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $leaf
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      incr buffers
    }
  }
  return $buffers
}

set ::rpe_tree_count 0
set pending [list [[$block findBTerm scan_en] getNet]]
set largest 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  while {[llength [rpe_sinks $net]] > $fanout} {
    rpe_split $block $buffer $net $fanout
  }
  set largest [expr {max($largest, [llength [rpe_sinks $net]])}]
  foreach iterm [rpe_sinks $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "Scan enable tree: $::rpe_tree_count buffers added, largest fanout $largest"
global_connect
