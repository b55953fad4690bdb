foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF_IN)

# The supply mesh and its M9 pin shapes would hide the cells, so the picture
# leaves them out. Wires and pins are gathered first, since destroying them
# shortens the lists being walked.
set block [ord::get_db_block]
set supply_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    lappend supply_shapes [list swire $swire]
  }
}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
    foreach bpin [$bterm getBPins] {
      lappend supply_shapes [list bpin $bpin]
    }
  }
}
foreach shape $supply_shapes {
  lassign $shape kind object
  if { $kind == "swire" } {
    odb::dbSWire_destroy $object
  } else {
    odb::dbBPin_destroy $object
  }
}
# A small picture shows the placement better without the signal wires.
if { [info exists ::env(LAYOUT_NO_WIRES)] } {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

set resolution 0.1
if { [info exists ::env(LAYOUT_RESOLUTION)] } {
  set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution $::env(LAYOUT_PNG)
