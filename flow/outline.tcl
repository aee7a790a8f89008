source [file join [file dirname [info script]] plan.tcl]

# AREA OF THE NETLIST
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE FROM UTILIZATION AND ASPECT
set core_area [expr {($cell_area + $macro_area) / $::rpe_utilization}]
set height [expr {sqrt($core_area / $::rpe_aspect)}]

# The south tier must fit east of the junction, which sits at 40% of the die width, and the
# keep-out must clear the tier and its halo. A netlist too small for either gets a larger
# core, and so a lower utilization.
set margin_x $::rpe_margin_x
set margin_y $::rpe_margin_y
set tier_width [expr {($::rpe_feature_width - (1.0 - 2.0 * $::rpe_keepout_x) * $margin_x) / (1.0 - $::rpe_keepout_x)}]
set keepout_low [expr {$::rpe_ram_height + $::rpe_row_halo + $::rpe_keepout_size / 2.0 + $::rpe_keepout_halo}]
set keepout_height [expr {($keepout_low + (1.0 - 2.0 * $::rpe_keepout_y) * $margin_y) / $::rpe_keepout_y}]
set least_height [expr {max($tier_width / $::rpe_aspect, $keepout_height)}]
set core_height [expr {round($height / $::rpe_height_step) * $::rpe_height_step}]
if {$core_height < $least_height} {
  set core_height [expr {ceil($least_height / $::rpe_height_step) * $::rpe_height_step}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_width [expr {ceil($core_height * $::rpe_aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
