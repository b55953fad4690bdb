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

# CORE STRAPS CUT OVER THE SENSOR
# The core grid's M5 straps run through the sensor, since the sensor's own
# grid starts at M8 and its obstructions end at M4. VDD and VSS straps on M5
# to M8 that cross the sensor's 2 um halo are cut back to it. Shapes wholly
# inside the halo are the sensor's own straps and via stacks, and stay.
set halo [expr { round(2.0 * [$block getDbUnitsPerMicron]) }]
set cut_x0 [expr { [$box xMin] - $halo }]
set cut_y0 [expr { [$box yMin] - $halo }]
set cut_x1 [expr { [$box xMax] + $halo }]
set cut_y1 [expr { [$box yMax] + $halo }]
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set crossing {}
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [lsearch -exact {M5 M6 M7 M8} [[$sbox getTechLayer] getName]] < 0 } {
        continue
      }
      set outside [expr { [$sbox xMax] <= $cut_x0 || [$sbox xMin] >= $cut_x1 \
        || [$sbox yMax] <= $cut_y0 || [$sbox yMin] >= $cut_y1 }]
      set within [expr { [$sbox xMin] >= $cut_x0 && [$sbox xMax] <= $cut_x1 \
        && [$sbox yMin] >= $cut_y0 && [$sbox yMax] <= $cut_y1 }]
      if { !$outside && !$within } {
        lappend crossing $sbox
      }
    }
    foreach sbox $crossing {
      set layer [$sbox getTechLayer]
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      set shape [$sbox getWireShapeType]
      if { [$layer getDirection] == "VERTICAL" } {
        set pieces [list [list $x0 $y0 $x1 $cut_y0] [list $x0 $cut_y1 $x1 $y1]]
      } else {
        set pieces [list [list $x0 $y0 $cut_x0 $y1] [list $cut_x1 $y0 $x1 $y1]]
      }
      odb::dbSBox_destroy $sbox
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if { $px1 > $px0 && $py1 > $py0 } {
          odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $shape
        }
      }
      incr cut
    }
  }
}
utl::info FLW 953 "$cut VDD and VSS straps cut back from the sensor"

# SENSOR GROUND REJOINED ON M9
# With the straps cut, the sensor's VSS straps reach the core's VSS only
# through M9, where each core strap stops at the halo in line with them. The
# gap of such a strap is bridged over the sensor, which leaves M5 to M8 clear.
set ground [$block findNet VSS]
set own {}
set core_straps {}
foreach swire [$ground getSWires] {
  foreach sbox [$swire getWires] {
    if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "M9" } {
      continue
    }
    if { [$sbox xMin] >= $cut_x0 && [$sbox xMax] <= $cut_x1 && [$sbox yMin] >= $cut_y0 && [$sbox yMax] <= $cut_y1 } {
      lappend own $sbox
    } else {
      lappend core_straps $sbox
    }
  }
}
set bridges 0
foreach strap $own {
  foreach below $core_straps {
    if { [$below yMax] > [$strap yMin] || [$below xMax] <= [$strap xMin] || [$below xMin] >= [$strap xMax] } {
      continue
    }
    foreach above $core_straps {
      if { [$above yMin] < [$strap yMax] || [$above xMin] != [$below xMin] || [$above xMax] != [$below xMax] } {
        continue
      }
      odb::dbSBox_create [$below getSWire] [$below getTechLayer] [$below xMin] [$below yMax] \
        [$below xMax] [$above yMin] STRIPE
      incr bridges
    }
  }
}
if { $bridges == 0 } {
  utl::error FLW 954 "the sensor's VSS straps meet no core VSS strap on M9"
}
utl::info FLW 955 "$bridges core VSS straps bridged over the sensor on M9"
