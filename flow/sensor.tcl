# SENSOR
# The droop sensor stands in the west channel between the outer and middle
# columns, among the tagged-table compare logic, at mid height. R0 keeps its
# pins on the west, toward the alert port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 2.0

set sensor {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "droop_sensor" } {
    lappend sensor $inst
  }
}
if { [llength $sensor] != 1 } {
  utl::error FLW 940 "expected one droop_sensor, found [llength $sensor]"
}

# channel edges from the macros that face it
set outer [[macro_named *sram_tage4_lo*] getBBox]
set middle [[macro_named *sram_base*] getBBox]
set channel_left [expr { double([$outer xMax]) / $dbu }]
set channel_right [expr { double([$middle xMin]) / $dbu }]
set channel_middle_y [expr { ([$middle yMin] + [$middle yMax]) / 2.0 / $dbu }]

set master [$sensor getMaster]
set sensor_width [expr { double([$master getWidth]) / $dbu }]
set sensor_height [expr { double([$master getHeight]) / $dbu }]
if { $channel_right - $channel_left < $sensor_width + 2 * $halo } {
  utl::error FLW 941 "west channel is too narrow for the sensor and its halo"
}

set x [expr { round(($channel_left + $channel_right - $sensor_width) / 2.0 / 0.048) * 0.048 }]
set y [expr { round(($channel_middle_y - $sensor_height / 2.0) / 0.27) * 0.27 }]
place_macro -macro_name [$sensor getName] -location [list $x $y] -orientation R0 -exact
$sensor setPlacementStatus FIRM

# placement keep-out around the sensor
create_blockage -region [list [expr { $x - $halo }] [expr { $y - $halo }] \
  [expr { $x + $sensor_width + $halo }] [expr { $y + $sensor_height + $halo }]]
