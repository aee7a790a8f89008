# TARGETS
set target_utilization 0.54
set utilization_growth 0.08      ;# scan flip-flops and placement buffers, on top of the start
set target_aspect 1.6
set keepout_size 24.0
set keepout_share {0.40 0.60}
set keepout_halo 2.0
set channel_range {5.0 7.0}
set chain_count 16
set top_signal_layer M7
set side_layers {left {M4 M6} right {M4 M6} top {M5 M7} bottom {M5 M7}}
set port_sides {prop_* left pool_* right axi_* top clk top * bottom}

set failures 0
proc check {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# LAYOUT
# CHECK_DEF, CHECK_LEFS and CHECK_CONFIG come from make. Each item prints PASS or FAIL, and
# any FAIL exits with 1.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return ""
}
set max_layer [setting MAX_ROUTING_LAYER]
check [expr {$max_layer eq $top_signal_layer}] "routing layers" "MAX_ROUTING_LAYER is '$max_layer'"
check [expr {[setting IO_PLACER_H] in {M4 M6} && [setting IO_PLACER_V] in {M5 M7}}] "pin layers" \
  "IO_PLACER_H '[setting IO_PLACER_H]', IO_PLACER_V '[setting IO_PLACER_V]'"

# UTILIZATION AND OUTLINE
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    lappend cells $inst
  }
  if {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
check [expr {$utilization >= $target_utilization - 0.02 && $utilization <= $target_utilization + $utilization_growth}] \
  utilization [format "%.1f%% of the core (start %.0f%%, placed design up to %.0f%%)" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * ($target_utilization + $utilization_growth)}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect - $target_aspect) < 0.01 && abs($die_aspect - $target_aspect) < 0.01}] outline \
  [format "core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um (%.3f:1)" \
  [um [$core dx]] [um [$core dy]] $aspect [um [$die dx]] [um [$die dy]] $die_aspect]

# THRESHOLD VOLTAGE
# SLVT cells may make up at most 35% of the standard cells, taps and fill left out.
set slvt_cells 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {[llength $cells] ? 100.0 * $slvt_cells / [llength $cells] : 100.0}]
check [expr {[llength $cells] && $slvt_share <= 35.0}] "SLVT share" \
  [format "%d of %d standard cells (%.1f%%), at most 35%%" $slvt_cells [llength $cells] $slvt_share]

# KEEP-OUT
lassign $keepout_share share_x share_y
set centre_x [expr {[$die xMin] + round($share_x * [$die dx])}]
set centre_y [expr {[$die yMin] + round($share_y * [$die dy])}]
set half [expr {round($keepout_size * $dbu / 2.0)}]
set halo [expr {round($keepout_halo * $dbu)}]
set keepout [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
set guarded [list [expr {$centre_x - $half - $halo}] [expr {$centre_y - $half - $halo}] \
  [expr {$centre_x + $half + $halo}] [expr {$centre_y + $half + $halo}]]
proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
proc covers {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] <= $x0 + 10 && [$box yMin] <= $y0 + 10 && [$box xMax] >= $x1 - 10 && [$box yMax] >= $y1 - 10}]
}

set intruders [lmap inst [$block getInsts] { expr {[overlaps [$inst getBBox] $guarded] ? [$inst getName] : [continue]} }]
check [expr {[llength $intruders] == 0}] "keep-out cells" "[llength $intruders] instances within the keep-out and its halo [lrange $intruders 0 4]"
set rows [lmap row [$block getRows] { expr {[overlaps [$row getBBox] $guarded] ? [$row getName] : [continue]} }]
check [expr {[llength $rows] == 0}] "keep-out rows" "[llength $rows] rows within the keep-out and its halo"
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $guarded]} {
    set blocked 1
  }
}
check $blocked "keep-out placement blockage" "a hard blockage covers the keep-out and its halo"
# A routed DEF from the layout tool keeps no routing obstructions, so there the signal wires
# themselves are searched: no segment end or via of a net on M1 to M4 may lie inside.
set routed_points {M1 0 M2 0 M3 0 M4 0}
set routed 0
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
lassign $keepout kx0 ky0 kx1 ky1
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {$in_nets && [regexp {^END NETS} $line]} {
    break
  }
  if {!$in_nets || ![regexp {(?:ROUTED|NEW) (M[0-9]+) (.*)} $line -> layer rest]} continue
  set routed 1
  if {![dict exists $routed_points $layer]} continue
  set last_x 0
  set last_y 0
  foreach {- x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $rest] {
    if {$x eq "*"} { set x $last_x }
    if {$y eq "*"} { set y $last_y }
    if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
      dict incr routed_points $layer
    }
    set last_x $x
    set last_y $y
  }
}
close $def_file
foreach layer {M1 M2 M3 M4} {
  set found 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq $layer
        && [covers [$obstruction getBBox] $keepout]} {
      set found 1
    }
  }
  if {$found || !$routed} {
    check $found "keep-out routing blockage $layer" "an obstruction covers the keep-out"
  } else {
    set inside [dict get $routed_points $layer]
    check [expr {$inside == 0}] "keep-out routing $layer" "routed DEF without obstructions: $inside wire points inside the keep-out"
  }
}
set rails 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] in {M1 M2 M3 M4} && [overlaps $wire $keepout]} {
        incr rails
      }
    }
  }
}
check [expr {$rails == 0}] "keep-out rails" "$rails supply shapes on M1 to M4 inside the keep-out"

# MACROS
set rams {}
set files {}
foreach inst $macros {
  set orient [$inst getOrient]
  check [expr {$orient in {R0 MY}}] "macro orientation" "[$inst getName] is $orient"
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend rams $inst }
    fakeregfile_64x64 { lappend files $inst }
  }
}
check [expr {[llength $rams] == 12 && [llength $files] == 8}] "macro count" "[llength $rams] fakeram_256x128, [llength $files] fakeregfile_64x64"

proc by_x {insts} {
  return [lmap entry [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] $inst }]] { lindex $entry 1 }]
}
# Facing pairs: MY on the west, R0 on the east, a channel between them
proc check_pairs {insts name} {
  set ordered [by_x $insts]
  set channels {}
  foreach {west east} $ordered {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend channels [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
    check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"
      && $gap >= [lindex $::channel_range 0] && $gap <= [lindex $::channel_range 1]}] "$name pair" \
      [format "%s %s and %s %s, channel %.3f um" [$west getName] [$west getOrient] [$east getName] [$east getOrient] $gap]
  }
  return $channels
}

set tier_y [lsort -unique [lmap inst $rams { [$inst getBBox] yMin }]]
check [expr {[llength $tier_y] == 1 && [lindex $tier_y 0] == [$core yMin]}] "south tier" \
  "fakerams at y [lmap y $tier_y { um $y }] um, core edge at [um [$core yMin]] um"
set hash [lmap inst $rams { expr {[regexp {^u_probe[./]} [$inst getName]] ? $inst : [continue]} }]
set feature [lmap inst $rams { expr {[regexp {^u_feat[./]} [$inst getName]] ? $inst : [continue]} }]
check [expr {[llength $hash] == 4 && [llength $feature] == 8}] "tier groups" "[llength $hash] hash banks, [llength $feature] feature banks"
set channels [concat [check_pairs $hash "hash bank"] [check_pairs $feature "feature bank"]]
set hash_east [tcl::mathfunc::max {*}[lmap inst $hash { [$inst getBBox] xMax }]]
set feature_west [tcl::mathfunc::min {*}[lmap inst $feature { [$inst getBBox] xMin }]]
check [expr {$hash_east == $feature_west && abs($hash_east - $centre_x) <= $dbu}] "tier junction" \
  [format "hash group ends at %.3f um, feature group starts at %.3f um, keep-out centre at %.3f um" \
  [um $hash_east] [um $feature_west] [um $centre_x]]
set tier_top [tcl::mathfunc::max {*}[lmap inst $rams { [$inst getBBox] yMax }]]
check [expr {[lindex $guarded 1] >= $tier_top}] "keep-out above tier" \
  [format "keep-out halo from %.3f um, tier top at %.3f um" [um [lindex $guarded 1]] [um $tier_top]]
set crowded {}
foreach channel $channels {
  set rect [list [lindex $channel 0] [$core yMin] [lindex $channel 1] $tier_top]
  foreach inst $cells {
    if {[overlaps [$inst getBBox] $rect]} {
      lappend crowded [$inst getName]
    }
  }
}
check [expr {[llength $crowded] == 0}] "tier channels" "[llength $crowded] cells inside the channels [lrange $crowded 0 4]"
set mouths [lmap channel $channels { expr {[lindex $channel 0] < [lindex $guarded 2] && [lindex $channel 1] > [lindex $guarded 0] ? $channel : [continue]} }]
check [expr {[llength $mouths] == 0}] "channel mouths" "[llength $mouths] channels under the keep-out"

check_pairs $files "accumulator bank"
set file_top [lsort -unique [lmap inst $files { [$inst getBBox] yMax }]]
set file_east [tcl::mathfunc::max {*}[lmap inst $files { [$inst getBBox] xMax }]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
check [expr {[llength $file_top] == 1 && [$core yMax] - [lindex $file_top 0] < $row_height && $file_east == [$core xMax]
  && [regexp {^u_agg[./]} [[lindex $files 0] getName]]}] "north-east tier" \
  "accumulator banks top at [lmap y $file_top { um $y }] um, east at [um $file_east] um"

# PINS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach {pattern side} $port_sides {
    if {[string match $pattern $name]} break
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    check 0 "pin $name" "not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
        [$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom" : "inside"}]
      if {$at ne $side || $layer ni [dict get $side_layers $side]} {
        check 0 "pin $name" "on the $at edge on $layer, wanted $side on [dict get $side_layers $side]"
      }
    }
  }
}
set port_count [llength [$block getBTerms]]
check 1 "pin sides" "$port_count ports looked at"

# SIGNAL LAYERS
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
          incr high
        }
      }
    }
  }
}
check [expr {$high == 0}] "signal layers" "$high signal pins above $top_signal_layer"

# SCAN CHAINS
proc source_of {net through_gates} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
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

# A spare flip-flop that the overflow report took (CHECK_LEVEL=ovf, its QN drives a load) is a
# scan flip-flop like the others.
proc spare_taken_flop {inst} {
  if {![info exists ::env(CHECK_LEVEL)] || $::env(CHECK_LEVEL) ne "ovf"} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]] && (![string match spare_* [$inst getName]] || [spare_taken_flop $inst])} {
    dict set scan_flops $inst [lindex [source_of [[$inst findITerm CLK] getNet] 1] 1]
  }
}
# The flip-flop whose SI a net reaches, through buffers and inverters, and the ports it reaches
proc chain_step {net} {
  set next ""
  set ports {}
  set pending [list $net]
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $next $ports]
}

set seen {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set clocks {}
  set length 0
  set tail ""
  set ending ""
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    lassign [chain_step $net] next ending
    if {$next eq "" || [dict exists $seen $next]} break
    dict set seen $next $chain
    lappend clocks [dict get $scan_flops $next]
    set tail $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain < $chain_count - 1 ? "clk" : "ring_clk"}]
  check [expr {"scan_out\[$chain\]" in $ending && $clocks eq [list $wanted]}] "scan chain $chain" \
    "$length flip-flops on [join $clocks ,], ends at [join $ending ,]"
  if {$tail ne ""} {
    lassign [source_of [[$tail findITerm D] getNet] 0] kind from
    set first_stage [expr {($kind eq "port" && $from in {rst_n ring_rst_n}) ||
      ($kind eq "inst" && [dict exists $scan_flops $from] && [dict get $scan_flops $from] ne [dict get $scan_flops $tail])}]
    check [expr {!$first_stage}] "scan chain $chain end" "[$tail getName]"
  }
  if {$chain < $chain_count - 1} {
    lappend lengths $length
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check [expr {$spread <= 1}] "scan balance" "clk chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
check [expr {[dict size $seen] == [dict size $scan_flops]}] "scan coverage" \
  "[dict size $seen] of [dict size $scan_flops] scan flip-flops are on a chain"

# SPARE CELLS
# Every group of the spare-cell stage is present in full, with each input tied low and each
# flip-flop on a clock. After the change order (CHECK_LEVEL=eco) a group may hold fewer, and
# the spares that are left keep their ties. After the metal-only overflow report
# (CHECK_LEVEL=ovf) every spare is still in place, and those whose output drives nothing keep
# their ties.
set change_order [expr {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) eq "eco"}]
set metal_only [expr {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) eq "ovf"}]
set spare_taken {}
set spare_file [open [file join [file dirname [info script]] .. flow spare_cells.tcl]]
regexp {set spare_groups \{(.*?)\n\}} [read $spare_file] -> spare_table
close $spare_file
set spare_counts {}
set spare_loose {}
foreach inst $cells {
  if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_} [$inst getName] -> group kind]} continue
  if {$kind eq "tie"} continue
  dict incr spare_counts $group
  if {$metal_only} {
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set driving 1
      }
    }
    if {$driving} {
      dict incr spare_taken $group
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [source_of $net 1] kind port
      if {$kind ne "port" || $port ni {clk ring_clk}} {
        lappend spare_loose [$inst getName]/CLK
      }
      continue
    }
    lassign [source_of $net 0] kind driver
    if {$kind ne "inst" || ![string match TIELO* [[$driver getMaster] getName]]} {
      lappend spare_loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
foreach {group pattern clock spare_cells} $spare_table {
  set wanted 0
  foreach {master count} $spare_cells {
    incr wanted $count
  }
  set found [expr {[dict exists $spare_counts $group] ? [dict get $spare_counts $group] : 0}]
  if {$metal_only} {
    set taken [expr {[dict exists $spare_taken $group] ? [dict get $spare_taken $group] : 0}]
    check [expr {$found == $wanted}] "spare cells $group" "$found of $wanted in place, $taken of them taken by the overflow report"
  } elseif {$change_order} {
    check [expr {$found <= $wanted}] "spare cells $group" "$found of $wanted left, [expr {$wanted - $found}] taken by the change order"
  } else {
    check [expr {$found == $wanted}] "spare cells $group" "$found of $wanted"
  }
}
check [expr {[llength $spare_loose] == 0}] "spare inputs" "[llength $spare_loose] not tied low or clocked [lrange $spare_loose 0 4]"

if {$failures} {
  puts "Floorplan check: $failures items failed"
  exit 1
}
puts "Floorplan check: all items passed"
