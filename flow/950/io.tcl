# PINS OF THE 850 MHZ GRADE
# Every signal pin takes the layer, shape and place it has in release 1.2, so
# that chip integration can take either grade. The shapes are fixed here so
# that the pin placer leaves them, and the post hook gives each pin back the
# status it had there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set plan [file join [file dirname [info script]] pins.txt]

set handle [open $plan]
set ::pin_status {}
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 950 "the pin plan names $name, which is not a port"
  }
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  dict set ::pin_status $name $status
}
close $handle

foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type != "POWER" && $type != "GROUND" && ![dict exists $::pin_status [$bterm getName]] } {
    utl::error FLW 951 "port [$bterm getName] is not in the pin plan"
  }
}
utl::info FLW 952 "[dict size $::pin_status] pins placed from the plan"
