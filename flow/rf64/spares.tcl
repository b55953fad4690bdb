# SPARE CELLS OF THE BASE
# The groups of release 1.2's plan are part of the base from placement: each
# is packed on free sites at its anchor after timing repair and fixed there,
# and detailed placement then legalizes the design around them. Anchors come
# from the globally placed design: the grid, the tag-compare hits and the
# control logic, as in release 1.2.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] eco tag_hits.tcl]

# the flow sources this file inside a procedure
global dbu edits rows site_width row_height obstacles

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edits [open $::env(SPARES_EDITS) w]

proc note { text } {
  puts $::edits $text
}

proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# GROUP MIX
# cell, count and short name of every cell in a group besides its tie cell
set mix {
  NAND2xp5 2 nand2
  NOR2xp33 2 nor2
  INVx1 1 inv1
  INVx4 1 inv4
  BUFx2 1 buf2
  BUFx4 1 buf4
  AO21x1 2 ao21
  OA21x2 2 oa21
  AO22x1 1 ao22
  XOR2xp5 1 xor2
  HB1xp67 2 hold
  SDFHx1 1 flop
  TIEHIx1 1 tiehi
  TIELOx1 1 tielo
}
set flavour _ASAP7_75t_R
set tie_cell TIELOx1$flavour
set and_gates 0
foreach {cell count short} $mix {
  if { [regexp {^(NAND2|NOR2|AO21|OA21)} $cell] } {
    incr and_gates $count
  }
}

proc is_clocked { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] == "BLOCK" || [regexp {^(DFF|SDF|DLL|ICG|DHL)} [$master getName]] }]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc centroid { points } {
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set count [llength $points]
  return [list [expr { round($x / double($count)) }] [expr { round($y / double($count)) }]]
}

proc distance { a b } {
  return [expr { hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) }]
}

proc cells_of { pattern { registers 1 } } {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp $pattern [$inst getName]] || ($registers && ![is_clocked $inst]) } {
      continue
    }
    lappend points [centre $inst]
  }
  if { $points == {} } {
    utl::error FLW 960 "spares: no cells match $pattern"
  }
  return $points
}

# GRID
# Columns 37.8 um (700 sites) and rows 29.97 um (111 rows) apart, the first
# 24 um and 15 um inside the core. Where the last column or row of that grid
# lies more than 25 um from the core's east or north edge, one more stands
# 6 um inside that edge. The derivative's core is 170.2 by 104.8 um, so the
# grid has four columns and three rows where release 1.6 had five and four,
# and the cells along the east edge lay up to 32.4 um from a group (run
# rf64_r1). The points of the extra column fall on the east outer SRAMs, and
# their groups are packed beside them as for any anchor on an SRAM.
set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pitch_x [expr { 700 * $site_width }]
set pitch_y [expr { 111 * $row_height }]
set edge_reach [expr { round(25.0 * $dbu) }]
set edge_inset [expr { round(6.0 * $dbu) }]

set columns {}
for { set x [expr { [$core xMin] + round(24.0 * $dbu) }] } { $x < [$core xMax] } { incr x $pitch_x } {
  lappend columns $x
}
if { [$core xMax] - [lindex $columns end] > $edge_reach } {
  lappend columns [expr { [$core xMax] - $edge_inset }]
}
set grid_rows {}
for { set y [expr { [$core yMin] + round(15.0 * $dbu) }] } { $y < [$core yMax] } { incr y $pitch_y } {
  lappend grid_rows $y
}
if { [$core yMax] - [lindex $grid_rows end] > $edge_reach } {
  lappend grid_rows [expr { [$core yMax] - $edge_inset }]
}
set groups {}
foreach x $columns {
  foreach y $grid_rows {
    lappend groups [list grid [list $x $y]]
  }
}

# TAG-COMPARE HITS
# Hits closer than 20 um form one cluster, with a group for every eight hits
# at the centroid of its hits.
set hits {}
foreach hit [tag_hits::find $block] {
  lassign $hit table inst
  lappend hits [centre $inst]
  note "hit T$table [$inst getName] [um [lindex [centre $inst] 0]] [um [lindex [centre $inst] 1]]"
}
if { [llength $hits] != 32 } {
  utl::error FLW 961 "spares: [llength $hits] tag-compare hits, not 32"
}
set reach [expr { 20.0 * $dbu }]
set cluster_of {}
for { set i 0 } { $i < [llength $hits] } { incr i } {
  lappend cluster_of $i
}
set changed 1
while { $changed } {
  set changed 0
  for { set i 0 } { $i < [llength $hits] } { incr i } {
    for { set j 0 } { $j < [llength $hits] } { incr j } {
      if { [lindex $cluster_of $j] < [lindex $cluster_of $i]
           && [distance [lindex $hits $i] [lindex $hits $j]] < $reach } {
        lset cluster_of $i [lindex $cluster_of $j]
        set changed 1
      }
    }
  }
}
foreach cluster [lsort -integer -unique $cluster_of] {
  set members {}
  for { set i 0 } { $i < [llength $hits] } { incr i } {
    if { [lindex $cluster_of $i] == $cluster } {
      lappend members [lindex $hits $i]
    }
  }
  set members [lsort -integer -index 1 $members]
  set parts [expr { ([llength $members] + $and_gates - 1) / $and_gates }]
  set size [expr { ([llength $members] + $parts - 1) / $parts }]
  for { set part 0 } { $part < $parts } { incr part } {
    lappend groups [list tag [centroid [lrange $members [expr { $part * $size }] \
      [expr { ($part + 1) * $size - 1 }]]]]
  }
}

# CONTROL LOGIC
lappend groups [list axi [centroid [cells_of {^(u_axi|u_clk_div)\.}]]]
lappend groups [list id_table [centroid [cells_of {^u_id_table\.(?!gen_record)}]]]
lappend groups [list barrier [centroid [cells_of {^u_barrier\.}]]]

# OBSTACLES
# Fixed cells (taps, macros, the sensor), the macros' 2 um halo and the
# placement blockages, as boxes of x0 y0 x1 y1.
set halo [expr { round(2.0 * $dbu) }]
set obstacles {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if { $status == "PLACED" || $status == "NONE" || $status == "UNPLACED" } {
    continue
  }
  set box [$inst getBBox]
  set grow [expr { [[$inst getMaster] getType] == "BLOCK" ? $halo : 0 }]
  lappend obstacles [list [expr { [$box xMin] - $grow }] [expr { [$box yMin] - $grow }] \
    [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# the row whose sites cover x0 to x1 at the given bottom edge, or NULL
proc row_at { y x0 x1 } {
  foreach row $::rows {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax] } {
      return $row
    }
  }
  return NULL
}

# PACKING
# A group fills three rows left to right, each up to a third of its width;
# the pack is tried at the anchor and then at growing offsets around it.
proc pack { cells } {
  set total 0
  foreach cell $cells {
    incr total [[lindex $cell 1] getWidth]
  }
  set limit [expr { $total / 3 }]
  set lines {{}}
  set width 0
  foreach cell $cells {
    if { $width > 0 && $width + [[lindex $cell 1] getWidth] > $limit + $::site_width * 4 && [llength $lines] < 3 } {
      lappend lines {}
      set width 0
    }
    lset lines end [concat [lindex $lines end] [list $cell]]
    incr width [[lindex $cell 1] getWidth]
  }
  return $lines
}

proc line_width { line } {
  set width 0
  foreach cell $line {
    incr width [[lindex $cell 1] getWidth]
  }
  return $width
}

# boxes of a pack with its lower left corner at x y, or {} where it does not fit
proc try_pack { lines x y } {
  set boxes {}
  set row_index 0
  foreach line $lines {
    set y0 [expr { $y + $row_index * $::row_height }]
    set width [line_width $line]
    set row [row_at $y0 $x [expr { $x + $width }]]
    if { $row == "NULL" } {
      return {}
    }
    set box [list $x $y0 [expr { $x + $width }] [expr { $y0 + $::row_height }]]
    foreach obstacle $::obstacles {
      if { [overlaps $box $obstacle] } {
        return {}
      }
    }
    lappend boxes [list $box $row]
    incr row_index
  }
  return $boxes
}

set row_origin_x [[[lindex $rows 0] getBBox] xMin]
set row_origin_y [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set row_origin_y [expr { min($row_origin_y, [[$row getBBox] yMin]) }]
}

set new_insts {}
set tie_nets {}
set index 0
foreach group $groups {
  lassign $group kind anchor
  set name [format g%02d $index]
  incr index
  note "group $name $kind [um [lindex $anchor 0]] [um [lindex $anchor 1]]"

  set cells [list [list spare_${name}_tie [[ord::get_db] findMaster $tie_cell]]]
  foreach {cell count short} $mix {
    set master [[ord::get_db] findMaster $cell$flavour]
    if { $master == "NULL" } {
      utl::error FLW 962 "spares: cell $cell$flavour not found"
    }
    for { set k 0 } { $k < $count } { incr k } {
      lappend cells [list spare_${name}_${short}_$k $master]
    }
  }
  set lines [pack $cells]
  set pack_width 0
  foreach line $lines {
    set pack_width [expr { max($pack_width, [line_width $line]) }]
  }

  # candidate corners on the site and row grid, nearest to the anchor first
  set x_centre [expr { [lindex $anchor 0] - $pack_width / 2 }]
  set y_centre [expr { [lindex $anchor 1] - [llength $lines] * $row_height / 2 }]
  set base_x [expr { $row_origin_x + round(double($x_centre - $row_origin_x) / $site_width) * $site_width }]
  set base_y [expr { $row_origin_y + round(double($y_centre - $row_origin_y) / $row_height) * $row_height }]
  # A tag anchor can fall inside an SRAM and its halo where the hits of one
  # cluster lie on both sides of it, so the search widens from 3.2 um to
  # 10.8 um around the anchor.
  set boxes {}
  foreach {rows_out sites_out} {12 60 40 200} {
    set candidates {}
    for { set dy -$rows_out } { $dy <= $rows_out } { incr dy } {
      for { set dx -$sites_out } { $dx <= $sites_out } { incr dx 2 } {
        lappend candidates [list [expr { hypot($dx * $site_width, $dy * $row_height) }] \
          [expr { $base_x + $dx * $site_width }] [expr { $base_y + $dy * $row_height }]]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate - x y
      set boxes [try_pack $lines $x $y]
      if { $boxes != {} } {
        break
      }
    }
    if { $boxes != {} } {
      break
    }
  }
  if { $boxes == {} } {
    utl::error FLW 963 "spares: group $name finds no free sites near its anchor"
  }

  set tie_net [odb::dbNet_create $block spare_${name}_tie_lo]
  lappend tie_nets $tie_net
  foreach line $lines placed $boxes {
    lassign $placed box row
    set x [lindex $box 0]
    foreach cell $line {
      lassign $cell inst_name master
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex $box 1]
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      lappend new_insts $inst
      if { [string match *_tie $inst_name] } {
        [$inst findITerm L] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          if { [$iterm getIoType] == "INPUT" } {
            $iterm connect $tie_net
          }
        }
      }
    }
    lappend obstacles $box
  }
  $tie_net setDoNotTouch 1
}

# Repair may neither size nor buffer the spares and their tie nets. The flops
# stay free, since the tree builder stops at a flop that it may not touch.
foreach inst $new_insts {
  if { ![string match *_flop_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
note "new cells: [llength $new_insts]"
note "tie nets: [llength $tie_nets]"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  regexp {^spare_(g\d+)_} [$inst getName] -> group
  note "spare [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $group"
}
close $edits
utl::info FLW 964 "[llength $new_insts] spare cells in [llength $groups] groups"
