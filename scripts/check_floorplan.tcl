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

source [file join [file dirname [info script]] check_placed.tcl]

if {$failures} {
  puts "Floorplan check: $failures items failed"
  exit 1
}
puts "Floorplan check: all items passed"
