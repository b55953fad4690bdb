source [file join [file dirname [info script]] read_layout.tcl]

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 }]
}

# {layers box} for each wire and via of a special net
proc supply_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      lappend shapes [list $layers $box]
    }
  }
  return $shapes
}

set sensor [$block findInst u_droop_sensor]
if { $sensor == "NULL" } {
  error "u_droop_sensor is missing"
}
set supply [$block findNet VDD_SNS]
if { $supply == "NULL" } {
  error "no net VDD_SNS"
}
set misses {}

# PIN CONNECTIONS
set sensor_pin [$sensor findITerm VDD_SNS]
if { $sensor_pin == "NULL" || [$sensor_pin getNet] != $supply } {
  lappend misses "the sensor's VDD_SNS pin is not on VDD_SNS"
}
set others {}
foreach iterm [$supply getITerms] {
  if { [$iterm getInst] != $sensor } {
    lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
puts "FIGURE vdd_sns_other_pins [llength $others]"
if { $others != {} } {
  lappend misses "[llength $others] other pins on VDD_SNS: [lrange $others 0 4]"
}

# PATH TO THE BLOCK PINS
# Trace the net's wires and vias from the sensor pin up to an M9 block pin.
set block_pins {}
foreach bterm [$supply getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M9" } {
        lappend block_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
puts "FIGURE vdd_sns_m9_pins [llength $block_pins]"

set shapes [supply_shapes $supply]
set pin_box [$sensor_pin getBBox]
set front [list [list M5 [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]]
set reached {}
while { $front != {} } {
  set next {}
  foreach item $front {
    lassign $item layers box
    set index 0
    foreach shape $shapes {
      lassign $shape shape_layers shape_box
      if { [lsearch -exact $reached $index] < 0 && [overlap $box $shape_box] } {
        foreach layer $layers {
          if { [lsearch -exact $shape_layers $layer] >= 0 } {
            lappend reached $index
            lappend next $shape
            break
          }
        }
      }
      incr index
    }
  }
  set front $next
}
set fed 0
foreach index $reached {
  lassign [lindex $shapes $index] layers box
  if { [lsearch -exact $layers M9] < 0 } {
    continue
  }
  foreach pin $block_pins {
    if { [overlap $box $pin] } {
      set fed 1
    }
  }
}
puts "the sensor pin reaches [llength $reached] of [llength $shapes] VDD_SNS shapes"
if { !$fed } {
  lappend misses "the sensor's VDD_SNS pin does not reach an M9 block pin"
}

# CORE STRAPS OVER THE SENSOR
# VDD has no business over the sensor on M5 to M8. VSS may be there only as the
# sensor's own straps, which end within its 2 um halo.
set outline [$sensor getBBox]
set sensor_box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
set halo [expr { round(2.0 * $dbu) }]
lassign $sensor_box x0 y0 x1 y1
set halo_box [list [expr { $x0 - $halo }] [expr { $y0 - $halo }] [expr { $x1 + $halo }] [expr { $y1 + $halo }]]
set crossing {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "no net $name"
  }
  foreach shape [supply_shapes $net] {
    lassign $shape layers box
    set strap_layers {}
    foreach layer $layers {
      if { [lsearch -exact {M5 M6 M7 M8} $layer] >= 0 } {
        lappend strap_layers $layer
      }
    }
    if { $strap_layers == {} || ![overlap $box $sensor_box] } {
      continue
    }
    lassign $box bx0 by0 bx1 by1
    lassign $halo_box hx0 hy0 hx1 hy1
    set inside_halo [expr { $bx0 >= $hx0 && $by0 >= $hy0 && $bx1 <= $hx1 && $by1 <= $hy1 }]
    if { $name == "VDD" || !$inside_halo } {
      lappend crossing [format "%s %s (%.3f %.3f) (%.3f %.3f)" $name [join $layers -] \
        [um $bx0] [um $by0] [um $bx1] [um $by1]]
    }
  }
}
puts "FIGURE core_straps_over_sensor [llength $crossing]"
if { $crossing != {} } {
  lappend misses "[llength $crossing] VDD or VSS shapes on M5 to M8 cross the sensor: [lrange $crossing 0 5]"
}
verdict $misses
