# SRAM CLOCK GATES
# Each SRAM clock pin is driven by a clock gate of its own in the SRAM
# wrapper. Synthesis keeps the wrapper's ICGx1, which would give about 350 ps
# of slew at SS into the 25 fF pin, so each gate becomes an ICGx8DC (about
# 40 ps of delay and 50 ps of slew). It is fixed beside its pin, outside the
# SRAM's row halo, before global placement, so that its output wire stays a
# few microns long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gap [expr { round(3.0 * $dbu) }]

proc overlaps_placed { x y width height } {
  # any placed instance or placement blockage in the box, the sensor's ring included
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isPlaced] } {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    if { [$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y } {
      return 1
    }
  }
  return 0
}

proc row_at { x y } {
  # the row segment at height y nearest to x
  set best NULL
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] > $y || $y >= [$box yMax] } {
      continue
    }
    set distance [expr { max(0, [$box xMin] - $x, $x - [$box xMax]) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

set gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if { [[$sink getMaster] getType] == "BLOCK" } {
      lappend gates [list [$inst getName] $inst $sink [$iterm getMTerm]]
    }
  }
}
if { [llength $gates] != 34 } {
  utl::error FLW 980 "[llength $gates] SRAM clock gates found, 34 expected"
}

set placed 0
foreach entry [lsort -index 0 $gates] {
  lassign $entry name gate sram mterm
  $gate swapMaster $gate_master
  set width [$gate_master getWidth]
  set height [$gate_master getHeight]

  # beside the pin, on the side that the pins face
  lassign [[$sram findITerm [$mterm getName]] getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set west [expr { abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) }]
  if { $west } {
    set x [expr { [$box xMin] - $gap - $width }]
    set step -1
  } else {
    set x [expr { [$box xMax] + $gap }]
    set step 1
  }
  set row [row_at $x $pin_y]
  if { $row == "NULL" } {
    utl::error FLW 981 "no row at the clock pin of [$sram getName]"
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set step [expr { $step * $site }]
  set y [$row_box yMin]
  set x [expr { [$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site }]

  # outwards from the SRAM, site by site, to the first free place in the row
  for { set tries 0 } { $tries < 400 } { incr tries } {
    if { $x >= [$row_box xMin] && $x + $width <= [$row_box xMax] && ![overlaps_placed $x $y $width $height] } {
      break
    }
    set x [expr { $x + $step }]
  }
  if { $tries == 400 } {
    utl::error FLW 982 "no free place beside [$sram getName]/[$mterm getName]"
  }
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  incr placed
}
utl::info FLW 983 "$placed SRAM clock gates sized to [$gate_master getName] and fixed beside their pins"
