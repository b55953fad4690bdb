# INPUTS
foreach name {HANDOFF_TECH_LEF HANDOFF_LEF HANDOFF_SENSOR_LEF HANDOFF_DEF} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    error "$name names no readable file"
  }
}
set misses {}

# ROUTED DEF
# The outline, the pin count and the sensor's place, from the head of the DEF.
set def [open $::env(HANDOFF_DEF)]
set def_units 0
set def_pins -1
set sensor_place {}
while { [gets $def line] >= 0 } {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1
  regexp {^PINS (\d+)} $line -> def_pins
  if { [regexp {^\s*- u_droop_sensor droop_sensor \+ \w+ \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient] } {
    set sensor_place [list $x $y $orient]
  }
  if { [string match "END PINS*" $line] } {
    break
  }
}
close $def
if { !$def_units || ![info exists die_x1] || $def_pins < 0 || $sensor_place == {} } {
  error "no units, die area, pin count or u_droop_sensor in $::env(HANDOFF_DEF)"
}
set die_width [expr { ($die_x1 - $die_x0) / double($def_units) }]
set die_height [expr { ($die_y1 - $die_y0) / double($def_units) }]

# ABSTRACT
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_SENSOR_LEF)
read_lef $::env(HANDOFF_LEF)
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster bpu]
if { $master == "NULL" } {
  error "no macro bpu in $::env(HANDOFF_LEF)"
}
set dbu [expr { double([$tech getDbUnitsPerMicron]) }]
set width [expr { [$master getWidth] / $dbu }]
set height [expr { [$master getHeight] / $dbu }]
puts [format "outline: %.3f x %.3f um (%.3f to 1), class %s; routed DEF %.3f x %.3f um" \
  $width $height [expr { $width / $height }] [$master getType] $die_width $die_height]
if { abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 } {
  lappend misses "the abstract is not the size of the routed die"
}

proc um { value } {
  return [expr { $value / $::dbu }]
}

proc box_set { boxes } {
  set shapes [odb::newSetFromRect 0 0 0 0]
  foreach box $boxes {
    set shapes [odb::orSet $shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  return $shapes
}

proc set_area { shapes } {
  set area 0.0
  foreach rect [odb::getRectangles $shapes] {
    set area [expr { $area + double([$rect dx]) * [$rect dy] }]
  }
  return $area
}

# PIN PLAN
# Sides and layers as the design plan gives them, in its Pins table.
set plan {
  north {M5 {fetch_* pred_* clk rst_n}}
  south {M5 {exe_* commit_* flush_*}}
  west  {M6 {s_axi_* droop_alert axi_rst_n}}
  east  {M6 {scan_*}}
}
set die_w [$master getWidth]
set die_h [$master getHeight]
set signal_pins {}
set west_pins {}
set counts {north 0 south 0 west 0 east 0}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] >= 0 } {
    continue
  }
  lappend signal_pins $name
  set expected {}
  dict for {side spec} $plan {
    foreach pattern [lindex $spec 1] {
      if { [string match $pattern $name] } {
        set expected $side
      }
    }
    if { $expected != {} } {
      break
    }
  }
  if { $expected == {} } {
    lappend misses "pin $name belongs to no edge of the plan"
    continue
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if { [llength $boxes] != 1 } {
    lappend misses "pin $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set touches {}
  if { [$box yMax] == $die_h } { lappend touches north }
  if { [$box yMin] == 0 } { lappend touches south }
  if { [$box xMin] == 0 } { lappend touches west }
  if { [$box xMax] == $die_w } { lappend touches east }
  if { $touches != [list $expected] || $layer != [lindex [dict get $plan $expected] 0] } {
    lappend misses "pin $name is on $layer at edge '$touches', planned on [lindex [dict get $plan $expected] 0] at $expected"
    continue
  }
  dict incr counts $expected
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set centre_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  if { [lsearch -exact {clk rst_n} $name] >= 0 && abs($centre_x - $die_w / 2.0) > 6.0 * $dbu } {
    lappend misses [format "pin %s is %.2f um from the centre of the north edge, over 6 um" $name \
      [um [expr { abs($centre_x - $die_w / 2.0) }]]]
  }
  if { $expected == "west" } {
    lappend west_pins [list $centre_y $name]
  }
  set pin_y($name) $centre_y
}
puts "signal pins: [llength $signal_pins] of [expr { $def_pins - 3 }] in the DEF, [join [lmap {side count} $counts { list $side $count }] {, }]"
if { [llength $signal_pins] != $def_pins - 3 } {
  lappend misses "the abstract has [llength $signal_pins] signal pins, the DEF [expr { $def_pins - 3 }] with 3 supplies"
}
foreach pattern {clk rst_n} {
  if { ![info exists pin_y($pattern)] } {
    lappend misses "no pin $pattern on the north edge"
  }
}

# West pins stand in name order, 11 M6 tracks apart, with droop_alert in the
# middle at the height of the sensor's alert pin.
set pitch [expr { 11 * [[$tech findLayer M6] getPitch] }]
set order [lmap pair [lsort -real -index 0 $west_pins] { lindex $pair 1 }]
set names [lsort -dictionary [lsearch -all -inline -not -exact $order droop_alert]]
set half [expr { [llength $names] / 2 }]
set wanted [concat [lrange $names 0 [expr { $half - 1 }]] droop_alert [lrange $names $half end]]
if { $order != $wanted } {
  lappend misses "the west pins are not in name order with droop_alert in the middle"
}
set heights [lsort -real [lmap pair $west_pins { lindex $pair 0 }]]
set gaps {}
foreach lower [lrange $heights 0 end-1] upper [lrange $heights 1 end] {
  lappend gaps [expr { $upper - $lower }]
}
set gaps [lsort -unique -real $gaps]
puts [format "west pins: %d, %s um apart (planned %.3f um)" [llength $west_pins] \
  [join [lmap gap $gaps { format %.3f [um $gap] }] {, }] [um $pitch]]
if { [llength $gaps] != 1 || [lindex $gaps 0] != $pitch } {
  lappend misses "the west pins are not [um $pitch] um apart"
}

lassign $sensor_place sensor_x sensor_y sensor_orient
set sensor [$db findMaster droop_sensor]
set alert_box [lindex [[lindex [[$sensor findMTerm alert] getMPins] 0] getGeometry] 0]
set alert_y [expr { ([$alert_box yMin] + [$alert_box yMax]) / 2.0 }]
if { [lsearch -exact {N FN R0 MY} $sensor_orient] < 0 } {
  set alert_y [expr { [$sensor getHeight] - $alert_y }]
}
set alert_y [expr { $sensor_y * $dbu / $def_units + $alert_y }]
if { [info exists pin_y(droop_alert)] } {
  set offset [expr { abs($pin_y(droop_alert) - $alert_y) }]
  puts [format "droop_alert: y %.3f um, sensor alert pin at %.3f um" [um $pin_y(droop_alert)] [um $alert_y]]
  if { $offset > [[$tech findLayer M6] getPitch] } {
    lappend misses [format "droop_alert is %.3f um off the sensor's alert pin" [um $offset]]
  }
}

# SUPPLY PINS
set sensor_box [odb::newSetFromRect [expr { round($sensor_x * $dbu / $def_units) }] \
  [expr { round($sensor_y * $dbu / $def_units) }] \
  [expr { round($sensor_x * $dbu / $def_units) + [$sensor getWidth] }] \
  [expr { round($sensor_y * $dbu / $def_units) + [$sensor getHeight] }]]
set supply_shapes [odb::newSetFromRect 0 0 0 0]
foreach {net type} {VDD POWER VSS GROUND VDD_SNS POWER} {
  set mterm [$master findMTerm $net]
  if { $mterm == "NULL" } {
    lappend misses "no supply pin $net"
    continue
  }
  set layers {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set widths [lsort -unique -real [lmap box $boxes { um [expr { min([$box getDX], [$box getDY]) }] }]]
  set shapes [box_set $boxes]
  set supply_shapes [odb::orSet $supply_shapes $shapes]
  set over_sensor [llength [odb::getRectangles [odb::andSet $shapes $sensor_box]]]
  puts [format "%s: %s, %d shapes on %s, %s um wide, %d over the sensor" $net [$mterm getSigType] \
    [llength $boxes] [join $layers ,] [join $widths ,] $over_sensor]
  if { [$mterm getSigType] != $type || $layers != "M9" } {
    lappend misses "$net is not a $type pin on M9 alone"
  }
  if { $net == "VDD_SNS" && ($over_sensor < 2 || [llength $boxes] != $over_sensor) } {
    lappend misses "VDD_SNS has $over_sensor of its [llength $boxes] shapes over the sensor, planned 2 or more and all"
  }
  if { $net != "VDD_SNS" && [llength $boxes] < 2 } {
    lappend misses "$net has [llength $boxes] straps"
  }
}

# OBSTRUCTIONS
# Signal layers and M8 are blocked over the whole die; M9 everywhere but the
# supply pins.
set die [odb::newSetFromRect 0 0 $die_w $die_h]
set die_area [expr { double($die_w) * $die_h }]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
puts "obstructions on: [join [dict keys $obstructions] { }]"
set whole {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set shapes [box_set [expr { [dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {} }]]
  set covered [set_area [odb::andSet $shapes $die]]
  if { $layer == "M9" } {
    set on_pins [set_area [odb::andSet $shapes $supply_shapes]]
    set open [expr { $die_area - [set_area [odb::orSet $shapes $supply_shapes]] }]
    puts [format "M9: %.1f%% blocked, %.3f um2 of blockage over supply pins, %.3f um2 neither" \
      [expr { 100 * $covered / $die_area }] [expr { $on_pins / $dbu / $dbu }] [expr { $open / $dbu / $dbu }]]
    if { $on_pins > 0 || $open > 0 } {
      lappend misses "the M9 blockage does not leave exactly the supply pins open"
    }
  } elseif { $covered < $die_area } {
    lappend misses [format "%s is blocked over %.1f%% of the die" $layer [expr { 100 * $covered / $die_area }]]
  } else {
    lappend whole $layer
  }
}
puts "blocked over the whole die: [join $whole { }]"

# VERDICT
foreach miss $misses {
  puts "miss: $miss"
}
if { $misses == {} } {
  puts PASS
} else {
  puts FAIL
  exit 1
}
