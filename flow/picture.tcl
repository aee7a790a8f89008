# PICTURE OF THE PLACED LAYOUT
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display settings need the GUI, which cannot draw off screen here, so the supply wires
# are dropped from the copy in memory instead, to leave the cells visible.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -width 1600 $::env(PICTURE_PNG)
