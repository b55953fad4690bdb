# Holds a placed design and the flow's settings to the floorplan and scan
# targets. The starting utilization (FLOORPLAN_UTILIZATION_PCT) and the SRAM
# master (SRAM_MASTER) are settings of the flow variant. Every failed rule is
# reported, and the script exits 1 if any failed.
foreach setting {FLOORPLAN_UTILIZATION_PCT SRAM_MASTER} {
  if { ![info exists ::env($setting)] || $::env($setting) == {} } {
    puts "FAIL settings: $setting is not set"
    exit 1
  }
}
set target_pct $::env(FLOORPLAN_UTILIZATION_PCT)
set sram_master $::env(SRAM_MASTER)

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc rule { name passed detail } {
  global failures
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc box_distance { a b } {
  set dx [expr { max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])) }]
  set dy [expr { max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])) }]
  return [um [expr { max($dx, $dy) }]]
}

# UTILIZATION AND OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set property [odb::dbDoubleProperty_find $block floorplan_instance_area]
if { $property == "NULL" } {
  rule utilization 0 "the floorplan's instance area was not recorded"
} else {
  set utilization [expr { [$property getValue] / $core_area }]
  rule utilization [expr { abs(100 * $utilization - $target_pct) <= 1.0 }] \
    [format "%.1f%% at the floorplan, target %s%%" [expr { 100 * $utilization }] $target_pct]
}
set ratio [expr { double([$die dx]) / [$die dy] }]
rule outline [expr { abs($ratio - 1.6) <= 0.01 }] [format "%.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

# MACROS
set macros {}
set sensor {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    if { [[$inst getMaster] getName] == "droop_sensor" } {
      set sensor $inst
    } else {
      lappend macros $inst
    }
  }
}
rule macro_count [expr { [llength $macros] == 17 }] "[llength $macros] SRAMs"
set other_masters [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]]
rule macro_master [expr { $other_masters == [list $sram_master] }] "SRAM masters $other_masters, wanted $sram_master"
set bad_orientation {}
foreach inst [concat $macros $sensor] {
  if { [lsearch -exact {R0 MY} [$inst getOrient]] < 0 || ![$inst isFixed] && [$inst getPlacementStatus] != "FIRM" } {
    lappend bad_orientation "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
rule macro_orientation [expr { $bad_orientation == {} }] "R0 or MY, fixed: [expr { $bad_orientation == {} ? {all} : $bad_orientation }]"

# SENSOR
if { $sensor == {} } {
  rule sensor 0 "no droop_sensor instance"
} else {
  set sensor_box [$sensor getBBox]
  set blocked {}
  foreach obstruction [[$sensor getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if { $layer != "NULL" && [$obstruction dx] >= 0.9 * [[$sensor getMaster] getWidth] } {
      lappend blocked [$layer getName]
    }
  }
  set routing_blocked 1
  foreach layer {M1 M2 M3 M4} {
    if { [lsearch -exact $blocked $layer] < 0 } {
      set routing_blocked 0
    }
  }
  rule sensor_routing_keepout $routing_blocked "obstructions across the sensor on [lsort -unique $blocked]"

  set halo_blockage 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] <= [$sensor_box xMin] - 2 * $dbu && [$box yMin] <= [$sensor_box yMin] - 2 * $dbu \
         && [$box xMax] >= [$sensor_box xMax] + 2 * $dbu && [$box yMax] >= [$sensor_box yMax] + 2 * $dbu } {
      set halo_blockage 1
    }
  }
  rule sensor_halo_blockage $halo_blockage "placement blockage 2 um around the sensor"

  set intruders 0
  set nearest_compare -1
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" || ![$inst isPlaced] } {
      continue
    }
    if { [box_distance [$inst getBBox] $sensor_box] < 2.0 } {
      incr intruders
    }
  }
  rule sensor_halo_cells [expr { $intruders == 0 }] "$intruders cells within 2 um of the sensor"

  # compare logic: cells that read the tagged tables
  foreach inst $macros {
    if { ![string match *tage* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if { $cell == $inst || ![$cell isPlaced] } {
          continue
        }
        set distance [box_distance [$cell getBBox] $sensor_box]
        if { $nearest_compare < 0 || $distance < $nearest_compare } {
          set nearest_compare $distance
        }
      }
    }
  }
  rule sensor_distance [expr { $nearest_compare >= 0 && $nearest_compare <= 25.0 }] \
    [format "nearest tagged-table reader %.1f um from the sensor, limit 25" $nearest_compare]

  set supply [$block findNet VDD_SNS]
  set shared {}
  if { $supply != "NULL" } {
    foreach iterm [$supply getITerms] {
      if { [$iterm getInst] != $sensor } {
        lappend shared [[$iterm getInst] getName]
      }
    }
  }
  rule sensor_supply [expr { $supply != "NULL" && $shared == {} && [llength [$supply getBTerms]] > 0 }] \
    "VDD_SNS reaches the sensor alone, with block pins; others: [llength $shared]"
}

# PIN SIDES
set sides {
  top    {fetch_* pred_* clk rst_n}
  bottom {exe_* commit_* flush_*}
  left   {s_axi_* droop_alert axi_rst_n}
  right  {scan_*}
}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set name [$bterm getName]
  set expected {}
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if { $expected == {} && [string match $pattern $name] } {
        set expected $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if { $bpins == {} || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
    incr unplaced
    continue
  }
  set box [[lindex [[lindex $bpins 0] getBoxes] 0] getBox]
  set side {}
  if { [$box yMax] >= [$die yMax] } { set side top }
  if { [$box yMin] <= [$die yMin] } { set side bottom }
  if { [$box xMin] <= [$die xMin] } { set side left }
  if { [$box xMax] >= [$die xMax] } { set side right }
  if { $side != $expected } {
    lappend wrong "$name on $side, wanted [expr { $expected == {} ? {none} : $expected }]"
  }
}
rule pin_sides [expr { $wrong == {} && $unplaced == 0 }] \
  "$unplaced unplaced, [llength $wrong] on the wrong side [lrange $wrong 0 4]"

# SCAN CHAINS
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set flops [$inst getName] 0
  }
}
# the next scan element behind a net, through buffers and inverters that
# repair may have put into the chain; repair also uses the clock inverters
# (CKINVDC) on heavily loaded flop outputs, one of which carries a chain
proc scan_step { net scan_out } {
  set front [list $net]
  for { set depth 0 } { $depth < 12 && $front != {} } { incr depth } {
    set further {}
    foreach net $front {
      if { [lsearch -exact [$net getBTerms] $scan_out] >= 0 } {
        return out
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if { $pin == "SI" && [string match SDFH* $master] } {
          return [list [$iterm getInst] QN]
        } elseif { $pin == "D" && [string match DLL* $master] } {
          return [list [$iterm getInst] Q]
        } elseif { $pin == "A" && [regexp {^(BUF|INV|CKINV)} $master] } {
          set output [[$iterm getInst] findITerm Y]
          if { [$output getNet] != "NULL" } {
            lappend further [$output getNet]
          }
        }
      }
    }
    set front $further
  }
  return {}
}

set chains 0
set broken {}
for { set chain 0 } { 1 } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    break
  }
  set net [$scan_in getNet]
  set length 0
  set done 0
  while { $length <= [dict size $flops] + 64 } {
    set step [scan_step $net $scan_out]
    if { $step == "out" } {
      set done 1
      break
    }
    if { $step == {} } {
      break
    }
    lassign $step inst output
    if { $output == "QN" } {
      dict incr flops [$inst getName]
      incr length
    }
    set net [[$inst findITerm $output] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  if { $done } {
    incr chains
  } else {
    lappend broken $chain
  }
}
set unchained 0
set twice 0
dict for {name count} $flops {
  if { $count == 0 } { incr unchained }
  if { $count > 1 } { incr twice }
}
rule chain_count [expr { $chains == 16 && $broken == {} }] "$chains chains from scan_in to scan_out, broken: $broken"
rule chain_cover [expr { $unchained == 0 && $twice == 0 && [dict size $flops] > 0 }] \
  "[dict size $flops] scan flops, $unchained on no chain, $twice on several"

# ROUTING LAYERS
set min_layer [expr { [info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : {} }]
set max_layer [expr { [info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : {} }]
rule routing_layers [expr { [lsearch -exact {M1 M2} $min_layer] >= 0 && $max_layer == "M7" }] \
  "signals on $min_layer to $max_layer, wanted within M1 to M7"
set signal_high 0
set supply_high 0
foreach net [$block getNets] {
  set special [expr { [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0 }]
  set wire [$net getWire]
  if { !$special && $wire != "NULL" } {
    foreach shape [$wire getShapes] {
      if { [string match {M[89]} [[$shape getTechLayer] getName]] } {
        incr signal_high
      }
    }
  }
  if { $special } {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] && [string match {M[89]} [[$sbox getTechLayer] getName]] } {
          incr supply_high
        }
      }
    }
  }
}
rule supply_layers [expr { $signal_high == 0 && $supply_high > 0 }] \
  "$supply_high supply shapes and $signal_high signal shapes on M8 and M9"

puts "[expr { $failures == 0 ? {floorplan check passed} : "floorplan check failed: $failures rules" }]"
if { $failures > 0 } {
  exit 1
}
