if { [catch { source [file join [file dirname [info script]] read_layout.tcl] } message] } {
  puts FAIL
  error $message
}

set insts [$block getInsts]
if { [llength $insts] == 0 } {
  puts FAIL
  error "no components in [setting CHECK_DEF]"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
if { $core_area <= 0 } {
  puts FAIL
  error "no core rows in [setting CHECK_DEF]"
}
puts [format "FIGURE die_width_um %.3f" [um [$die dx]]]
puts [format "FIGURE die_height_um %.3f" [um [$die dy]]]
puts [format "FIGURE die_area_um2 %.1f" $die_area]
puts [format "FIGURE core_width_um %.3f" [um [$core dx]]]
puts [format "FIGURE core_height_um %.3f" [um [$core dy]]]
puts [format "FIGURE core_area_um2 %.1f" $core_area]

# SCAN ENABLE TREE
# The leaf and trunk buffers of scan enable are put in by scan stitching, not
# by repair. They are the buffers below the scan_en port that repair did not
# insert. The walk passes through repair's buffers and inverters, which sit
# between the port and the trunks.
set scan_enable {}
set walked {}
set port [$block findBTerm scan_en]
set nets [expr { $port == "NULL" || [$port getNet] == "NULL" ? {} : [list [$port getNet]] }]
while { $nets != {} } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} $cell] || [dict exists $walked [$inst getName]] } {
        continue
      }
      dict set walked [$inst getName] 1
      if { [string match BUF* $cell] && [$inst getSourceType] != "TIMING" } {
        dict set scan_enable [$inst getName] 1
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

# CLASSES
# Spare groups are named spare_g<n>_ by the spare placement. Repair buffers
# are the buffers and inverters that the resizer marks with SOURCE TIMING,
# and the tree buffers are those that drive a net of type CLOCK, which only
# the clock-tree stage sets. Buffers and inverters of the netlist itself
# count as logic.
proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc cell_class { inst } {
  set master [$inst getMaster]
  set type [$master getType]
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} cell
  if { $type == "BLOCK" } {
    return [dict get [dict create $::env(CHECK_SRAM_MASTER) sram droop_sensor sensor] $cell]
  }
  if { [regexp {^spare_g[0-9]+_} [$inst getName]] } {
    return spare
  }
  if { $type == "CORE_WELLTAP" } {
    return tap
  }
  if { $type == "CORE_SPACER" } {
    return [expr { [string match DECAP* $cell] ? "decap" : [string match FILLER* $cell] ? "filler" : "" }]
  }
  if { [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell] } {
    return register
  }
  if { [string match ICG* $cell] } {
    return clock_gate
  }
  if { [regexp {^(BUF|INV|CKINV|HB)} $cell] } {
    if { [drives_clock $inst] } {
      return clock_tree
    }
    if { [dict exists $::scan_enable [$inst getName]] } {
      return scan_enable
    }
    if { [$inst getSourceType] == "TIMING" } {
      return repair_buffer
    }
    return logic
  }
  if { [regexp {^(A2O1A1O1|A2O1A1|O2A1O1|AND|NAND|OR|NOR|XOR|XNOR|AOI|AO|OAI|OA|MAJI|MAJ|FA|HA|TIEHI|TIELO)[0-9]*I?x} $cell] } {
    return logic
  }
  return ""
}

set classes {sram sensor register clock_gate clock_tree repair_buffer scan_enable logic spare tap filler decap}
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
set unknown {}
set netlist_buffers 0
set netlist_buffer_area 0.0
set macro_boxes {}
foreach inst $insts {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [catch { cell_class $inst } class] || $class == "" } {
    dict incr unknown "[$master getName] [$master getType]"
    continue
  }
  dict incr counts $class
  dict set areas $class [expr { [dict get $areas $class] + $area }]
  if { $class == "logic" && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
    incr netlist_buffers
    set netlist_buffer_area [expr { $netlist_buffer_area + $area }]
  }
  if { $class == "sram" || $class == "sensor" } {
    if { ![$inst isPlaced] } {
      puts FAIL
      error "[$inst getName] is not placed"
    }
    dict lappend macro_boxes $class [$inst getBBox]
  }
}

# KEEP-OUT AROUND THE MACROS
# The flow's MACRO_PLACE_HALO of 2 um around each SRAM and the sensor's ring
# of the same width, each clipped to the core. Overlapping halos count once.
set halo [expr { round(2.0 * $dbu) }]

proc keepout { boxes } {
  set clipped {}
  foreach box $boxes {
    lappend clipped [list \
      [expr { max([$box xMin] - $::halo, [$::core xMin]) }] [expr { max([$box yMin] - $::halo, [$::core yMin]) }] \
      [expr { min([$box xMax] + $::halo, [$::core xMax]) }] [expr { min([$box yMax] + $::halo, [$::core yMax]) }]]
  }
  return $clipped
}

# area covered by any of the boxes, over a grid of their edges
proc union_area { boxes } {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for { set i 1 } { $i < [llength $xs] } { incr i } {
    set x [expr { ([lindex $xs $i-1] + [lindex $xs $i]) / 2.0 }]
    for { set j 1 } { $j < [llength $ys] } { incr j } {
      set y [expr { ([lindex $ys $j-1] + [lindex $ys $j]) / 2.0 }]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
          set area [expr { $area + [um [expr { [lindex $xs $i] - [lindex $xs $i-1] }]] \
                                 * [um [expr { [lindex $ys $j] - [lindex $ys $j-1] }]] }]
          break
        }
      }
    }
  }
  return $area
}

set sram_boxes [keepout [expr { [dict exists $macro_boxes sram] ? [dict get $macro_boxes sram] : {} }]]
set sensor_boxes [keepout [expr { [dict exists $macro_boxes sensor] ? [dict get $macro_boxes sensor] : {} }]]
dict set counts sram_halo [dict get $counts sram]
dict set areas sram_halo [union_area $sram_boxes]
dict set counts sensor_ring [dict get $counts sensor]
dict set areas sensor_ring [union_area $sensor_boxes]
set keepout_area [union_area [concat $sram_boxes $sensor_boxes]]

# TABLE
set rows {sram sram_halo sensor sensor_ring register clock_gate clock_tree repair_buffer scan_enable logic spare tap filler decap}
puts [format "%-14s %7s %12s %8s" class count "area um2" "core %"]
foreach class $rows {
  set area [dict get $areas $class]
  puts [format "%-14s %7d %12.2f %8.3f" $class [dict get $counts $class] $area [expr { 100.0 * $area / $core_area }]]
}
foreach class $rows {
  set area [dict get $areas $class]
  puts "FIGURE ${class}_count [dict get $counts $class]"
  puts [format "FIGURE %s_area_um2 %.2f" $class $area]
  puts [format "FIGURE %s_share_pct %.3f" $class [expr { 100.0 * $area / $core_area }]]
}
puts "FIGURE logic_netlist_buffers_count $netlist_buffers"
puts [format "FIGURE logic_netlist_buffers_area_um2 %.2f" $netlist_buffer_area]
puts [format "FIGURE macro_keepout_area_um2 %.2f" $keepout_area]

# UTILIZATION
# Instances over the core as the utilization check counts them, without taps,
# fillers and decaps; and the standard cells over the core that the macros
# and their keep-out leave.
set placed_area 0.0
foreach class {sram sensor register clock_gate clock_tree repair_buffer scan_enable logic spare} {
  set placed_area [expr { $placed_area + [dict get $areas $class] }]
}
set cell_area [expr { $placed_area - [dict get $areas sram] - [dict get $areas sensor] }]
puts [format "FIGURE utilization_pct %.2f" [expr { 100.0 * $placed_area / $core_area }]]
puts [format "FIGURE standard_cell_area_um2 %.2f" $cell_area]
puts [format "FIGURE standard_cell_utilization_pct %.2f" [expr { 100.0 * $cell_area / ($core_area - $keepout_area) }]]

# WIRELENGTH BY LAYER
# Routed wires of the regular nets, clock nets included; the supply nets are
# special wires and are left out.
set lengths {}
set clock_length 0
set junctions 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0 || $wire == "NULL" } {
    continue
  }
  $decoder begin $wire
  set last {}
  set virtual 0
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_VWIRE } {
      set last {}
      set virtual [expr { $op == $odb::dbWireDecoder_VWIRE }]
    } elseif { $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT } {
      incr junctions
      set last {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [expr { $op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext] }] 0 1]
      if { $last != {} && !$virtual } {
        set length [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
        dict incr lengths [[$decoder getLayer] getName] $length
        if { [$net getSigType] == "CLOCK" } {
          incr clock_length $length
        }
      }
      set last $point
    }
  }
}
if { [dict size $lengths] == 0 } {
  puts "routes: none"
} else {
  set total 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    set length [expr { [dict exists $lengths [$layer getName]] ? [dict get $lengths [$layer getName]] : 0 }]
    incr total $length
    if { $length == 0 && ![regexp {^M[0-9]+$} [$layer getName]] } {
      continue
    }
    puts [format "FIGURE wirelength_%s_um %.1f" [$layer getName] [um $length]]
  }
  puts [format "FIGURE wirelength_total_um %.1f" [um $total]]
  puts [format "FIGURE wirelength_clock_um %.1f" [um $clock_length]]
}

set misses {}
dict for {master count} $unknown {
  lappend misses "no class for $count instances of $master"
}
if { $junctions > 0 } {
  lappend misses "$junctions wire paths start at a junction, which is not measured"
}
verdict $misses
