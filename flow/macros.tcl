# MACRO COLUMNS
# Tagged tables and the base table stand in three columns of three on the west,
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

set west_channel 18.0           ;# compare logic and the sensor
set east_channel 18.0           ;# compare logic, wide enough for tapped rows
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

# rows of the columns, bottom to top, centred on the core
set column_bottom [expr { $core_bottom + round((($core_top - $core_bottom) - 3 * $height) / 2.0 / $grid) * $grid }]
set row_y {}
for { set row 0 } { $row < 3 } { incr row } {
  lappend row_y [expr { $column_bottom + $row * $height }]
}

# columns: x of the lower left corner and orientation
set west_outer [list $core_left MY]
set west_middle [list [expr { $core_left + $width + $west_channel }] R0]
set west_inner [list [expr { $core_left + 2 * $width + $west_channel }] MY]
set east_outer [list [expr { $core_right - $width }] R0]
set east_middle [list [expr { $core_right - 2 * $width - $east_channel }] MY]
set east_inner [list [expr { $core_right - 3 * $width - $east_channel }] R0]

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

# every macro must have a place
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && ![$inst isPlaced] \
       && [[$inst getMaster] getName] == [[$sample getMaster] getName] } {
    utl::error FLW 931 "macro [$inst getName] has no place"
  }
}

source [file join [file dirname [info script]] sensor.tcl]
