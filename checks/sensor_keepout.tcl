source [file join [file dirname [info script]] read_layout.tcl]

proc box_distance { a b } {
  set dx [expr { max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])) }]
  set dy [expr { max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])) }]
  return [um [expr { hypot($dx, $dy) }]]
}

# the parts of the rectangle x0 y0 x1 y1 that no box covers
proc uncovered { boxes x0 y0 x1 y1 } {
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    lappend xs [expr { min(max($bx0, $x0), $x1) }] [expr { min(max($bx1, $x0), $x1) }]
    lappend ys [expr { min(max($by0, $y0), $y1) }] [expr { min(max($by1, $y0), $y1) }]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open {}
  for { set i 1 } { $i < [llength $xs] } { incr i } {
    set x [expr { ([lindex $xs $i-1] + [lindex $xs $i]) / 2.0 }]
    for { set j 1 } { $j < [llength $ys] } { incr j } {
      set y [expr { ([lindex $ys $j-1] + [lindex $ys $j]) / 2.0 }]
      set inside 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        lappend open [list [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
      }
    }
  }
  return $open
}

set sensor [$block findInst u_droop_sensor]
if { $sensor == "NULL" || ![$sensor isPlaced] } {
  error "u_droop_sensor is missing or not placed"
}
set master [$sensor getMaster]
set outline [$sensor getBBox]
set misses {}

# ROUTING KEEP-OUT
# Obstructions and pins of the sensor's own view together must cover its
# whole outline on M1 to M4.
set shapes {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if { $layer != "NULL" } {
    dict lappend shapes [$layer getName] [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" } {
        dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Only the pin access strip along the west edge, between the pins, may stay
# open.
set pin_strip [expr { round(0.2 * $dbu) }]
set open_layers {}
set open_area 0.0
foreach layer {M1 M2 M3 M4} {
  set boxes [expr { [dict exists $shapes $layer] ? [dict get $shapes $layer] : {} }]
  foreach box [uncovered $boxes 0 0 [$master getWidth] [$master getHeight]] {
    lassign $box x0 y0 x1 y1
    if { $x1 > $pin_strip } {
      set open_area [expr { $open_area + [um [expr { $x1 - $x0 }]] * [um [expr { $y1 - $y0 }]] }]
      lappend open_layers $layer
    }
  }
}
set open_layers [lsort -unique $open_layers]
puts [format "FIGURE sensor_open_area_um2 %.4f" $open_area]
if { $open_layers != {} } {
  lappend misses "the sensor's view leaves $open_layers open over its outline, beyond the west pin strip"
}

# PLACEMENT KEEP-OUT
set halo [expr { round(2.0 * $dbu) }]
set ring [odb::Rect]
$ring init [expr { [$outline xMin] - $halo }] [expr { [$outline yMin] - $halo }] \
  [expr { [$outline xMax] + $halo }] [expr { [$outline yMax] + $halo }]
set intruders {}
set nearest -1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$ring xMax] && [$box xMax] > [$ring xMin] && [$box yMin] < [$ring yMax] && [$box yMax] > [$ring yMin] } {
    lappend intruders [$inst getName]
  }
  set distance [box_distance $box $outline]
  if { $nearest < 0 || $distance < $nearest } {
    set nearest $distance
  }
}
puts [format "FIGURE sensor_nearest_cell_um %.3f" $nearest]
puts "FIGURE sensor_ring_cells [llength $intruders]"
if { $intruders != {} } {
  lappend misses "[llength $intruders] cells within 2 um of the sensor: [lrange $intruders 0 4]"
}

# DISTANCE TO THE COMPARE LOGIC
# The compare logic is the first level of cells driven by the read data of
# the tagged-table macros.
set readers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" || ![string match u_sram_tage* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && [$load getInst] != $inst } {
        dict set readers [[$load getInst] getName] [$load getInst]
      }
    }
  }
}
if { [dict size $readers] == 0 } {
  error "no cells read the u_sram_tage* macros"
}
set closest -1
set within 0
dict for {name inst} $readers {
  set distance [box_distance [$inst getBBox] $outline]
  if { $closest < 0 || $distance < $closest } {
    set closest $distance
  }
  if { $distance <= 25.0 } {
    incr within
  }
}
puts "[dict size $readers] cells read the tagged tables, $within of them within 25 um of the sensor"
puts [format "FIGURE sensor_compare_distance_um %.2f" $closest]
set distance_limit [limit SENSOR_DISTANCE_MAX_UM 25.0]
if { $closest > $distance_limit } {
  lappend misses [format "the nearest tagged-table reader is %.2f um away, over %.1f um" $closest $distance_limit]
}
verdict $misses
