# SCAN SWAP
# The die is sized from the scan netlist, so the swap comes first.
source [file join [file dirname [info script]] scan_swap.tcl]

# CORE FROM CELL AREA
# Core area is the area of every instance (cells, SRAMs and the sensor) over
# the starting utilization. The outline is 1.6 times as wide as it is tall.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization 0.54
set outline_ratio 1.6
set margin $::env(CORE_MARGIN)

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr { $instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set core_area [expr { $instance_area / $utilization }]

# die height H from (1.6 H - 2 m) (H - 2 m) = core area
set die_height [expr { (5.2 * $margin + sqrt(27.04 * $margin * $margin - 6.4 * (4.0 * $margin * $margin - $core_area))) / 3.2 }]

set site [[lindex [$block getRows] 0] getSite]
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]
set core_height [expr { round(($die_height - 2 * $margin) / $row_height) * $row_height }]
set core_width [expr { round(($core_area / $core_height) / $site_width) * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

utl::info FLW 910 [format "instances %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $instance_area $core_width $core_height $die_width $die_height]

# kept for the floorplan check, since later steps add cells
odb::dbDoubleProperty_create $block floorplan_instance_area $instance_area

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
