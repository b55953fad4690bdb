# MACRO COLUMNS
# The derivative's macro columns, as in the released floorplan with rows
# spread apart (section ROWS). Tagged tables and the base table stand in three
# columns of three on the west,
# the BTB in three columns on the east. Pins are on the west edge of
# fakeregfile_128x64, so MY turns them east. On each side the outer two columns
# face each other across a channel and the inner column faces the core, so
# every pin edge opens onto logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

# The sensor and its halo take 16 um of the west channel at mid height. At
# 18 um the pins of the middle column beside it had no M4 left to enter by,
# and the router left shorts to the SRAM supply pins there.
set west_channel 24.0           ;# compare logic and the sensor
# The east channel is 4 um wider than released. At 18 um the spares grid
# point at x = 139.56 um fell 9 um deep into the east double column, out of
# reach of the spares hook's 10.8 um search.
set east_channel 22.0           ;# compare logic, wide enough for tapped rows
set grid 2.16                   ;# rows of 0.27 and M4 tracks of 0.048

proc macro_named { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 930 "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

set sample [macro_named *sram_base*]
set width [expr { double([[$sample getMaster] getWidth]) / $dbu }]
set height [expr { double([[$sample getMaster] getHeight]) / $dbu }]

# ROWS
# Three rows of 28 um take 84 of the core's 104.76 um. The rest is split into
# two gaps of 6.48 um between the rows and two strips at the core's edges, so
# that M2 and M4 run east to west across every column at three heights
# besides M6 over the SRAMs. In the compact grade M6 was the only horizontal
# layer over the double columns and global routing left 62 tracks of it
# overflowing there. The gaps inside the columns hold no cells.
set row_gap 6.48
set stack [expr { 3 * $height + 2 * $row_gap }]
set column_bottom [expr { $core_bottom + round((($core_top - $core_bottom) - $stack) / 2.0 / $grid) * $grid }]
set row_y {}
for { set row 0 } { $row < 3 } { incr row } {
  lappend row_y [expr { $column_bottom + $row * ($height + $row_gap) }]
}

# PIN ACCESS
# The SRAM pins are 24 nm squares on M4 at the very edge, under the M1 to M3
# obstruction. Where an M5 track crosses a pin, the router drops a via onto it
# and its M4 end reaches the obstruction and the M4 supply pins: the first
# route left 2,014 violations at two columns of pins, all of them such. Each
# column is therefore shifted by less than a track, so that its pins lie
# midway between two M5 tracks and are entered along M4 from outside. Columns
# that stand back to back keep at least 0.1 um apart, since their M1 to M3
# obstructions may not come closer than the spacing rule once shifted.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
foreach mterm [[$sample getMaster] getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_centre [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set width_dbu [[$sample getMaster] getWidth]

proc column_x { x orientation direction } {
  # x in microns; direction 1 moves east, -1 west
  global dbu track_origin track_step pin_centre width_dbu
  set left [expr { round($x * $dbu) }]
  set centre [expr { $orientation == "R0" ? $left + $pin_centre : $left + $width_dbu - $pin_centre }]
  set offset [expr { ($centre - $track_origin) % $track_step }]
  set shift [expr { ($track_step / 2 - $offset + $track_step) % $track_step }]
  if { $direction < 0 && $shift > 0 } {
    set shift [expr { $shift - $track_step }]
  }
  return [list [expr { double($left + $shift) / $dbu }] $orientation]
}

# columns: x of the lower left corner and orientation
set west_outer [column_x $core_left MY 1]
set west_middle [column_x [expr { [lindex $west_outer 0] + $width + $west_channel }] R0 1]
set west_inner [column_x [expr { [lindex $west_middle 0] + $width + 0.1 }] MY 1]
set east_outer [column_x [expr { $core_right - $width }] R0 -1]
set east_middle [column_x [expr { [lindex $east_outer 0] - $width - $east_channel }] MY -1]
set east_inner [column_x [expr { [lindex $east_middle 0] - $width - 0.1 }] R0 -1]

# slots 0 to 3 on the upper row, slots 4 to 7 on the lower row
set placement [list \
  *sram_tage1_lo* $west_outer 2  *sram_tage2_lo* $west_middle 2  *sram_tage3_lo* $west_inner 2 \
  *sram_tage4_lo* $west_outer 1  *sram_base*     $west_middle 1  *sram_tage4_hi* $west_inner 1 \
  *sram_tage1_hi* $west_outer 0  *sram_tage2_hi* $west_middle 0  *sram_tage3_hi* $west_inner 0 \
  *sram_btb0_lo*  $east_outer 2  *sram_btb1_lo*  $east_middle 2  *sram_btb2_lo*  $east_inner 2 \
  *sram_btb3_lo*  $east_outer 1  *sram_btb3_hi*  $east_middle 1 \
  *sram_btb0_hi*  $east_outer 0  *sram_btb1_hi*  $east_middle 0  *sram_btb2_hi*  $east_inner 0]

foreach {pattern column row} $placement {
  lassign $column x orientation
  set inst [macro_named $pattern]
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# PIN ACCESS FROM OUTSIDE ONLY
# With the track outside a pin taken, the router may still drop a via onto the
# M5 track just inside the SRAM edge. Its M4 landing then reaches into the
# SRAM's M4 obstruction and its supply pins, several of which run in line with
# a signal pin (a short to VDD at a BTB column in run 15). M5 is therefore
# closed over the first 0.3 um inside each pin edge.
set pin_strip [expr { round(0.3 * $dbu) }]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != [[$sample getMaster] getName] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "MY" } {
    odb::dbObstruction_create $block $m5 [expr { [$box xMax] - $pin_strip }] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr { [$box xMin] + $pin_strip }] [$box yMax]
  }
}

# GAPS
# No cells between the rows of a column: the gaps carry wires. The
# blockages are soft, since the end cells of the rows there lie under them.
set gap_blockages 0
# The east inner column has a free middle slot, which stays open to cells.
foreach column [list $west_outer $west_middle $west_inner $east_outer $east_middle] {
  set left [lindex $column 0]
  for { set row 0 } { $row < 2 } { incr row } {
    set bottom [expr { [lindex $row_y $row] + $height }]
    create_blockage -soft -region [list $left $bottom [expr { $left + $width }] [expr { $bottom + $row_gap }]]
    incr gap_blockages
  }
}
utl::info FLW 932 "$gap_blockages placement blockages in the gaps between SRAM rows"

# every macro must have a place
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && ![$inst isPlaced] \
       && [[$inst getMaster] getName] == [[$sample getMaster] getName] } {
    utl::error FLW 931 "macro [$inst getName] has no place"
  }
}

source [file join [file dirname [file dirname [file normalize [info script]]]] sensor.tcl]
