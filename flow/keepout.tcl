source [file join [file dirname [info script]] plan.tcl]

# KEEP-OUT OF THE PROCESS MONITOR
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {[$die xMin] + round($::rpe_keepout_x * [$die dx])}]
set centre_y [expr {[$die yMin] + round($::rpe_keepout_y * [$die dy])}]
set half [expr {round($::rpe_keepout_size * $dbu / 2.0)}]
set halo [expr {round($::rpe_keepout_halo * $dbu)}]
lassign [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
  [expr {$centre_x + $half}] [expr {$centre_y + $half}]] x0 y0 x1 y1
puts [format "Keep-out: %.3f %.3f %.3f %.3f um" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

# No cells within the halo
odb::dbBlockage_create $block [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]

# No routing on M1 to M4
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# No rows within the halo, so no taps and no rails there either
set site_x0 [expr {$x0 - $halo}]
set site_x1 [expr {$x1 + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 - $halo || [$box yMin] >= $y1 + $halo} continue
  if {[$box xMax] <= $site_x0 || [$box xMin] >= $site_x1} continue
  set site [$row getSite]
  set step [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set count [$row getSiteCount]
  set west_count [expr {($site_x0 - $row_x) / $step}]
  set east_start [expr {($site_x1 - $row_x + $step - 1) / $step}]
  odb::dbRow_destroy $row
  if {$west_count > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_count $step
  }
  if {$east_start < $count} {
    odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_start * $step}] $row_y \
      $orient HORIZONTAL [expr {$count - $east_start}] $step
  }
}
