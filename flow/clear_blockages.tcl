# CELLS OFF THE BLOCKAGES AND MACROS
# Global placement spreads cells over placement blockages as if they were free, and leaves
# cells that macro pins pull in on the macros themselves. Each cell left on the keep-out, its
# halo, a channel or a macro is moved to the nearest spot beside it that is inside the core and
# clear of every blockage and macro, so that repair times it where legalization will put it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstacles $blocked
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc rpe_hits {x0 y0 x1 y1 rects} {
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {![rpe_hits $x0 $y0 $x1 $y1 $obstacles]} continue
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set spots {}
  foreach rect $obstacles {
    lassign $rect rx0 ry0 rx1 ry1
    if {!($x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0)} continue
    lappend spots [list [expr {$x1 - $rx0}] [expr {$rx0 - $width}] $y0]
    lappend spots [list [expr {$rx1 - $x0}] $rx1 $y0]
    lappend spots [list [expr {$y1 - $ry0}] $x0 [expr {$ry0 - $height}]]
    lappend spots [list [expr {$ry1 - $y0}] $x0 $ry1]
  }
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot distance x y
    if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} continue
    if {[rpe_hits $x $y [expr {$x + $width}] [expr {$y + $height}] $obstacles]} continue
    $inst setLocation $x $y
    incr moved
    break
  }
}
puts "Cells moved off blockages: $moved"
