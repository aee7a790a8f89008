# SPARE CELLS
# Spares for the salt change order, in groups beside the logic that the change touches. Each
# group is laid out as a small array at the mean location of its unit's named cells, and later
# placement steps legalize it. Every input is tied low through a tie cell of the group, but the
# clock of a flip-flop, which is the group's clock, so that the flip-flops are already sinks of
# the tree when the change order takes them. Gates and ties are dont_touch so that repair keeps
# them. Flip-flops stay free, because the clock tree builder refuses a dont_touch flip-flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set ties_per_cell 4

# group  unit name pattern  clock  {cell count ...}
# Names may carry the escapes of a bus index (g_lane\[0\]).
set spare_groups {
  probe0  {^u_probe\.g_lane\\?\[0\\?\]\.}   clk      {XOR2x1_ASAP7_75t_R 16 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2}
  probe1  {^u_probe\.g_lane\\?\[1\\?\]\.}   clk      {XOR2x1_ASAP7_75t_R 16 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2}
  probe2  {^u_probe\.g_lane\\?\[2\\?\]\.}   clk      {XOR2x1_ASAP7_75t_R 16 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2}
  probe3  {^u_probe\.g_lane\\?\[3\\?\]\.}   clk      {XOR2x1_ASAP7_75t_R 16 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2}
  salt    {^u_probe\.}                      clk      {SDFHx1_ASAP7_75t_R 16 ICGx1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4}
  window  {^u_refill\.u_window\.}           clk      {XOR2x1_ASAP7_75t_R 32 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4}
  ring    {^u_ring\.}                       ring_clk {SDFHx1_ASAP7_75t_R 32 ICGx1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 16 AO22x1_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_R 6 NOR2x1_ASAP7_75t_R 6 INVx1_ASAP7_75t_R 6}
  config  {^u_cfg\.core_config}             clk      {SDFHx1_ASAP7_75t_R 16 XOR2x1_ASAP7_75t_R 16 NOR2x1_ASAP7_75t_R 6 NAND2x1_ASAP7_75t_R 6 INVx1_ASAP7_75t_R 4}
}

# A level may give its own list of groups in this form
if {[info exists ::env(RPE_SPARE_GROUPS)]} {
  source $::env(RPE_SPARE_GROUPS)
}

proc rpe_unit_centre {block pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    error "spare cells: no placed cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch [expr {round(1.5 * $dbu)}]
set created 0
foreach {group pattern clock cells} $spare_groups {
  set clock_net [[$block findBTerm $clock] getNet]
  lassign [rpe_unit_centre $block $pattern] centre_x centre_y
  set total 0
  foreach {master_name count} $cells {
    incr total $count
  }
  set columns [expr {int(ceil(sqrt($total / 2.0)))}]
  set index 0
  set tie_net ""
  foreach {master_name count} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      if {$index % $ties_per_cell == 0} {
        set tie_index [expr {$index / $ties_per_cell}]
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$tie_index]
        set tie_net [odb::dbNet_create $block spare_${group}_low_$tie_index]
        [$tie findITerm L] connect $tie_net
        $tie setLocation [expr {$centre_x - $column_pitch}] [expr {$centre_y + $tie_index * $row_height}]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
      }
      set kind [string tolower [lindex [split $master_name _] 0]]
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      set column [expr {$index % $columns}]
      set row [expr {$index / $columns}]
      $inst setLocation [expr {$centre_x + $column * $column_pitch}] [expr {$centre_y + ($row - $total / $columns / 2) * $row_height}]
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr index
      incr created
    }
  }
  puts [format "Spare cells %-7s %3d at (%.1f, %.1f) um" $group $total \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
}
puts "Spare cells: $created created"
global_connect
