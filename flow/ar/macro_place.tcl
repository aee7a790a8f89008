source [file join [file dirname [info script]] .. plan.tcl]
source $::env(RPE_AR_SLOTS)

# MACROS BY MASTER AND UNIT
set block [ord::get_db_block]

proc rpe_macros {block master unit} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${unit}\[./\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set banks [dict create \
  hash [rpe_macros $block fakeram_256x128 u_probe] \
  feature [rpe_macros $block fakeram_256x128 u_feat] \
  acc [rpe_macros $block fakeregfile_64x64 u_agg]]

# SLOTS OF THE TOPOLOGY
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

set placed {}
foreach {group index x y orient} $::rpe_ar_slots {
  set names [dict get $banks $group]
  if {$index >= [llength $names]} {
    utl::error FLW 7 "Slot $group $index has no macro: [llength $names] found."
  }
  set name [lindex $names $index]
  rpe_place $name $x $y $orient
  lappend placed $name
}
dict for {group names} $banks {
  foreach name $names {
    if {$name ni $placed} {
      utl::error FLW 8 "Macro $name of the $group banks has no slot."
    }
  }
}

# CHANNELS
# Each channel between the pins of a pair is kept free of cells with a soft blockage.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {west east} $placed {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  create_blockage -soft -region [list \
    [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu}] [expr {double([$east_box yMax]) / $dbu}]]
}

foreach name $placed {
  [$block findInst $name] setPlacementStatus FIRM
}
puts "Macros placed for topology $::rpe_ar_topology: [llength $placed]"
