foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF_IN)

# the supply mesh would hide the cells, so the picture leaves it out; the
# wires are gathered first, since destroying them shortens the net's list
set supply_wires {}
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    lappend supply_wires $swire
  }
}
foreach swire $supply_wires {
  odb::dbSWire_destroy $swire
}
save_image -resolution 0.1 $::env(LAYOUT_PNG)
