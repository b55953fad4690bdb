# SCAN SWAP
# The die is sized from the scan netlist, so the swap comes first.
source [file join [file dirname [info script]] scan_swap.tcl]

# OUTLINE
# The outline was frozen with the RTL: 54% starting utilization of the frozen
# netlist at 1.6 : 1 gave a core of 194.508 x 120.150 um (3,602 sites by 445
# rows), a die of 198.828 x 124.470 um. Later netlists keep it, and the
# starting utilization follows their area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(CORE_MARGIN)
set core_width 194.508
set core_height 120.150
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr { $instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
utl::info FLW 910 [format "instances %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $instance_area $core_width $core_height $die_width $die_height \
  [expr { 100.0 * $instance_area / ($core_width * $core_height) }]]

# kept for the floorplan check, since later steps add cells
odb::dbDoubleProperty_create $block floorplan_instance_area $instance_area

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
