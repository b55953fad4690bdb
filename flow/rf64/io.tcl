# PINS OF THE PLAN
# Every signal pin takes the layer, shape and place of the pin plan
# (PIN_PLAN), which keeps release 1.4's edge and order. The shapes are fixed
# here so that the pin placer leaves them; io_status.tcl gives each pin back
# the status it had in release 1.4.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set plan $::env(PIN_PLAN)

set handle [open $plan]
set count 0
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 1021 "the pin plan names $name, which is not a port"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  set planned($name) 1
  incr count
}
close $handle

foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type != "POWER" && $type != "GROUND" && ![info exists planned([$bterm getName])] } {
    utl::error FLW 1022 "port [$bterm getName] is not in the pin plan"
  }
}
utl::info FLW 1023 "$count pins placed from the plan"
