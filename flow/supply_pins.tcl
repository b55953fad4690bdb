# SENSOR SUPPLY PINS
# The core grid's M9 straps are the block's VDD and VSS pins. The sensor's own
# M9 straps, VDD_SNS and VSS, become pins too, so that its supply is fed from
# above like the rest while the core straps stop short of it.
set block [ord::get_db_block]

proc pin_on_shapes { block net_name layer_name area } {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 950 "supply net $net_name not found"
  }
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] != $layer_name } {
        continue
      }
      lassign $area x_min y_min x_max y_max
      if { [$sbox xMin] < $x_min || [$sbox yMin] < $y_min || [$sbox xMax] > $x_max || [$sbox yMax] > $y_max } {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      $bpin setPlacementStatus FIRM
      incr count
    }
  }
  return $count
}

set sensor {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "droop_sensor" } {
    set sensor $inst
  }
}
set box [$sensor getBBox]
set margin [expr { 3 * [$block getDbUnitsPerMicron] }]
set area [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
  [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]

set sensor_pins [pin_on_shapes $block VDD_SNS M9 $area]
set ground_pins [pin_on_shapes $block VSS M9 $area]
if { $sensor_pins == 0 } {
  utl::error FLW 951 "VDD_SNS has no M9 strap"
}
utl::info FLW 952 "sensor pins on M9: $sensor_pins VDD_SNS, $ground_pins VSS"
