# LEF ABSTRACT
# The outline and pins come from the abstract writer, but its obstructions are replaced.
# M1 to M8 are blocked except over the monitor keep-out, where M1 to M4 stay free for the
# monitor's wiring at the top. M9 holds only the supply pins, which the top's grid lands on.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef.full

# KEEP-OUT
# The layout holds it as one routing obstruction on each of the layers that it frees.
set hole {}
set hole_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$layer in $hole_layers} {
    error "abstract: more than one obstruction on $layer"
  }
  if {[llength $hole] && $rect ne $hole} {
    error "abstract: the obstruction on $layer is not the keep-out ($rect, not $hole)"
  }
  set hole $rect
  lappend hole_layers $layer
}
if {![llength $hole]} {
  error "abstract: the layout has no keep-out obstruction"
}
lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
puts [format "Keep-out on %s: %.3f %.3f %.3f %.3f um" [join $hole_layers ,] \
  {*}[lmap value $hole { expr {double($value) / $dbu} }]]

# OBSTRUCTIONS
proc rect_text {rect} {
  global dbu
  return "     RECT  [join [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }] { }] ;"
}
set whole [list $die_x0 $die_y0 $die_x1 $die_y1]
set around [list \
  [list $die_x0 $die_y0 $die_x1 $hole_y0] \
  [list $die_x0 $hole_y1 $die_x1 $die_y1] \
  [list $die_x0 $hole_y0 $hole_x0 $hole_y1] \
  [list $hole_x1 $hole_y0 $die_x1 $hole_y1]]
set lines {"  OBS"}
foreach layer $blocked_layers {
  lappend lines "    LAYER $layer ;"
  foreach rect [expr {$layer in $hole_layers ? $around : [list $whole]}] {
    lappend lines [rect_text $rect]
  }
}
lappend lines "  END"

# SPLICE
set channel [open $lef.full]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "abstract: no OBS section in $lef.full"
}
set channel [open $lef w]
puts -nonewline $channel [string range $text 0 $start]
puts $channel [join $lines \n]
puts -nonewline $channel [string range $text [expr {$end + 7}] end]
close $channel
file delete $lef.full
