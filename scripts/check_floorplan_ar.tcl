# TARGETS
set die_area_max 43000.0
set aspect_range {1.2 1.6}
set utilization_max {floorplan 0.76 placed 0.80}
set keepout_size 24.0
set keepout_share {0.40 0.60}
set keepout_halo 2.0
set channel_range {5.0 7.0}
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
# CHECK_DEF, CHECK_LEFS, CHECK_CONFIG and CHECK_STAGE (floorplan, placed or final) come from
# make. The floorplan stage leaves out the items that need placed cells.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed final}} {
  puts "FAIL stage: '$stage' is not floorplan, placed or final"
  exit 1
}
set placed [expr {$stage ne "floorplan"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
# Rows leave out the macros' places, so the core comes from the die and the plan's margins
source [file join [file dirname [info script]] .. flow plan.tcl]
set core_x0 [expr {[$die xMin] + round($::rpe_margin_x * $dbu)}]
set core_y0 [expr {[$die yMin] + round($::rpe_margin_y * $dbu)}]
set core_x1 [expr {[$die xMax] - round($::rpe_margin_x * $dbu)}]
set core_y1 [expr {[$die yMax] - round($::rpe_margin_y * $dbu)}]

# FLOW SETTINGS
set settings {}
foreach path $::env(CHECK_CONFIG) {
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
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

# OUTLINE AND UTILIZATION
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
check [expr {$die_area <= $die_area_max}] "die area" [format "%.3f x %.3f um, %.0f um2, at most %.0f" \
  [um [$die dx]] [um [$die dy]] $die_area $die_area_max]
lassign $aspect_range aspect_low aspect_high
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double(($core_x1 - $core_x0)) / ($core_y1 - $core_y0)}]
check [expr {$die_aspect >= $aspect_low - 1e-6 && $die_aspect <= $aspect_high + 1e-6}] aspect \
  [format "die %.3f:1, core %.3f:1, wanted %.1f:1 to %.1f:1" $die_aspect $core_aspect $aspect_low $aspect_high]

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
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {$cell_area / $core_area}]
set ceiling [dict get $utilization_max [expr {$placed ? "placed" : "floorplan"}]]
check [expr {$utilization <= $ceiling}] utilization \
  [format "%.1f%% of the core at the %s stage, at most %.0f%%" [expr {100 * $utilization}] $stage [expr {100 * $ceiling}]]

# THRESHOLD VOLTAGE
if {$placed} {
  set slvt_cells 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt_cells
    }
  }
  set slvt_share [expr {[llength $cells] ? 100.0 * $slvt_cells / [llength $cells] : 100.0}]
  check [expr {[llength $cells] && $slvt_share <= 35.0}] "SLVT share" \
    [format "%d of %d standard cells (%.1f%%), at most 35%%" $slvt_cells [llength $cells] $slvt_share]
}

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

set intruders [lmap inst [$block getInsts] {
  expr {[$inst isPlaced] && [overlaps [$inst getBBox] $guarded] ? [$inst getName] : [continue]}
}]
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
set outside [lmap inst $macros {
  set box [$inst getBBox]
  expr {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1
    ? [$inst getName] : [continue]}
}]
check [expr {[llength $outside] == 0}] "macros in the core" "[llength $outside] outside [lrange $outside 0 2]"
set overlapping {}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set box [$b getBBox]
    if {[overlaps [$a getBBox] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      lappend overlapping "[$a getName]/[$b getName]"
    }
  }
}
check [expr {[llength $overlapping] == 0}] "macro overlap" "[llength $overlapping] overlapping pairs"

proc by_x {insts} {
  return [lmap entry [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] $inst }]] { lindex $entry 1 }]
}
# Facing pairs: MY on the west, R0 on the east, a channel between them
proc check_pairs {insts name} {
  set ordered [by_x $insts]
  set channels {}
  foreach {west east} $ordered {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend channels [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
    check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"
      && [[$west getBBox] yMin] == [[$east getBBox] yMin]
      && $gap >= [lindex $::channel_range 0] && $gap <= [lindex $::channel_range 1]}] "$name pair" \
      [format "%s %s and %s %s, channel %.3f um" [$west getName] [$west getOrient] [$east getName] [$east getOrient] $gap]
  }
  return $channels
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# WEST COLUMN OF HASH BANKS
# One facing pair flush with the core's south edge and one flush with its north edge, both
# against its west edge.
set hash [lmap inst $rams { expr {[regexp {^u_probe[./]} [$inst getName]] ? $inst : [continue]} }]
set feature [lmap inst $rams { expr {[regexp {^u_feat[./]} [$inst getName]] ? $inst : [continue]} }]
check [expr {[llength $hash] == 4 && [llength $feature] == 8}] "bank groups" "[llength $hash] hash banks, [llength $feature] feature banks"
set hash_south [lmap inst $hash { expr {[[$inst getBBox] yMin] == $core_y0 ? $inst : [continue]} }]
set hash_north [lmap inst $hash { expr {$core_y1 - [[$inst getBBox] yMax] < $row_height ? $inst : [continue]} }]
set column_east [tcl::mathfunc::max {*}[lmap inst $hash { [$inst getBBox] xMax }]]
set column_west [tcl::mathfunc::min {*}[lmap inst $hash { [$inst getBBox] xMin }]]
check [expr {[llength $hash_south] == 2 && [llength $hash_north] == 2 && $column_west == $core_x0}] "west column" \
  [format "%d hash banks flush south, %d flush north, west edge at %.3f um, core edge at %.3f um" \
  [llength $hash_south] [llength $hash_north] [um $column_west] [um $core_x0]]
set channels [concat [check_pairs $hash_south "south hash bank"] [check_pairs $hash_north "north hash bank"]]

# SOUTH TIER OF FEATURE BANKS
# The boundary of the tier's first two pairs, where their backs meet, lies under the keep-out's
# centre, so that no channel opens under it, and the tier starts close enough to the column that
# no row fits between them.
set tier_y [lsort -unique [lmap inst $feature { [$inst getBBox] yMin }]]
check [expr {[llength $tier_y] == 1 && [lindex $tier_y 0] == $core_y0}] "south tier" \
  "feature banks at y [lmap y $tier_y { um $y }] um, core edge at [um $core_y0] um"
set tier [by_x $feature]
set channels [concat $channels [check_pairs $feature "feature bank"]]
set boundary [[[lindex $tier 1] getBBox] xMax]
check [expr {$boundary == [[[lindex $tier 2] getBBox] xMin] && abs($boundary - $centre_x) <= $dbu}] "tier boundary" \
  [format "first two feature pairs meet at %.3f um, keep-out centre at %.3f um" [um $boundary] [um $centre_x]]
set tier_west [[[lindex $tier 0] getBBox] xMin]
set gap_rows [lmap row [$block getRows] {
  set box [$row getBBox]
  expr {[$box xMin] < $tier_west && [$box xMax] > $column_east && [$box yMin] < [[[lindex $tier 0] getBBox] yMax] ? [$row getName] : [continue]}
}]
check [expr {$tier_west >= $column_east && [llength $gap_rows] == 0}] "column and tier" \
  [format "tier starts %.3f um east of the column, %d rows between them" [um [expr {$tier_west - $column_east}]] [llength $gap_rows]]
set tier_top [tcl::mathfunc::max {*}[lmap inst $feature { [$inst getBBox] yMax }]]
check [expr {[lindex $guarded 1] >= $tier_top}] "keep-out above tier" \
  [format "keep-out halo from %.3f um, tier top at %.3f um" [um [lindex $guarded 1]] [um $tier_top]]
# ACCUMULATOR BANKS
# Four facing pairs in the north-east corner, flush with the north and east edges
set acc_channels [check_pairs $files "accumulator bank"]
set file_top [lsort -unique [lmap inst $files { [$inst getBBox] yMax }]]
set file_east [tcl::mathfunc::max {*}[lmap inst $files { [$inst getBBox] xMax }]]
check [expr {[llength $file_top] == 1 && $core_y1 - [lindex $file_top 0] < $row_height && $file_east == $core_x1
  && [regexp {^u_agg[./]} [[lindex $files 0] getName]]}] "north-east banks" \
  "accumulator banks top at [lmap y $file_top { um $y }] um, east at [um $file_east] um"

# CHANNELS
# No channel of a pair lies under the keep-out and its halo, and the placed design keeps cells
# out of every channel.
proc overlaps_rect {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}
set channels [concat $channels $acc_channels]
set mouths [lmap channel $channels { expr {[overlaps_rect $channel $guarded] ? $channel : [continue]} }]
check [expr {[llength $mouths] == 0}] "channels and keep-out" "[llength $mouths] channels under the keep-out and its halo"
if {$placed} {
  set crowded {}
  foreach channel $channels {
    foreach inst $cells {
      if {[overlaps [$inst getBBox] $channel]} {
        lappend crowded [$inst getName]
      }
    }
  }
  check [expr {[llength $crowded] == 0}] "channel cells" "[llength $crowded] cells inside the channels [lrange $crowded 0 4]"
}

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
check 1 "pin sides" "[llength [$block getBTerms]] ports looked at"

# SIGNAL LAYERS
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        incr high
      }
    }
  }
}
check [expr {$high == 0}] "signal layers" "$high signal pins above $top_signal_layer"

# SCAN CHAINS AND SPARE CELLS
if {$placed} {
  set chain_count 16
  source [file join [file dirname [info script]] check_placed.tcl]
}

if {$failures} {
  puts "Floorplan check: $failures items failed"
  exit 1
}
puts "Floorplan check: all items passed"
