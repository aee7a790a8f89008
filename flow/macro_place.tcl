source [file join [file dirname [info script]] plan.tcl]

# MACROS BY MASTER AND UNIT
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc rpe_macros {block master unit count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${unit}\[./\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 1 "Expected $count $master under $unit, found [llength $found]."
  }
  return [lsort -dictionary $found]
}

set hash_banks [rpe_macros $block fakeram_256x128 u_probe [expr {2 * $::rpe_hash_pairs}]]
set feature_banks [rpe_macros $block fakeram_256x128 u_feat [expr {2 * $::rpe_feature_pairs}]]
set acc_banks [rpe_macros $block fakeregfile_64x64 u_agg [expr {2 * $::rpe_acc_pairs}]]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# FACING PAIRS
# The fakerams have their pins on the west edge in R0, so the mirrored (MY) macro of a pair
# stands on the west and the two face each other across the channel.
# place_macro puts pins on track, which can lift a macro by up to one M4 pitch. A macro lifted
# past the core's north edge steps down a pitch at a time instead.
proc rpe_place {name x y orient} {
  set block [ord::get_db_block]
  set top [[$block getCoreArea] yMax]
  for {set step 0} {$step < 4} {incr step} {
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x [expr {$y - 0.048 * $step}]] -orientation $orient
    if {[[[$block findInst $name] getBBox] yMax] <= $top} {
      return
    }
  }
  utl::error FLW 6 "Macro $name does not fit below the core's north edge."
}

proc rpe_place_pairs {banks x y width} {
  foreach {west east} $banks {
    rpe_place $west $x $y MY
    rpe_place $east [expr {$x + $width + $::rpe_channel}] $y R0
    set x [expr {$x + 2 * $width + $::rpe_channel}]
  }
}

# SOUTH TIER
# Hash banks west and feature banks east of the junction under the keep-out, flush with the core's south edge.
set junction [expr {$die_x0 + $::rpe_keepout_x * $die_width}]
rpe_place_pairs $hash_banks [expr {$junction - $::rpe_hash_width}] $core_y0 $::rpe_ram_width
rpe_place_pairs $feature_banks $junction $core_y0 $::rpe_ram_width

# ACCUMULATOR BANKS
# Four facing pairs in the north-east corner, flush with the north and east edges.
set acc_x [expr {$core_x1 - $::rpe_acc_pairs * $::rpe_rf_pair}]
rpe_place_pairs $acc_banks $acc_x [expr {$core_y1 - $::rpe_rf_height}] $::rpe_rf_width

# CHANNELS
# Each channel between the pins of a pair is kept free of cells with a soft blockage.
foreach {west east} [concat $hash_banks $feature_banks $acc_banks] {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  create_blockage -soft -region [list \
    [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu}] [expr {double([$east_box yMax]) / $dbu}]]
}

foreach name [concat $hash_banks $feature_banks $acc_banks] {
  [$block findInst $name] setPlacementStatus FIRM
}
