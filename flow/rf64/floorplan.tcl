# SCAN SWAP
# The die is sized from the scan netlist, so the swap comes first.
source [file join [file dirname [info script]] .. scan_swap.tcl]

# OUTLINE
# 65% starting utilization at 1.6 : 1. With the core margin of 2.16 um, a
# die of 1.6 : 1 needs a core width of 1.6 x height + 2.592 um; 388 rows of
# 0.27 um and 3,152 sites of 0.054 um give a core of 170.208 x 104.760 um
# and a die of 174.528 x 109.080 um (19,037.5 um2). The pin plan (pins.txt)
# is made for this die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(CORE_MARGIN)
set core_width 170.208
set core_height 104.760
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr { $instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set utilization [expr { 100.0 * $instance_area / ($core_width * $core_height) }]
utl::info FLW 910 [format "instances %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $instance_area $core_width $core_height $die_width $die_height $utilization]
if { abs($utilization - $::env(CORE_UTILIZATION)) > 1.0 } {
  utl::error FLW 1011 [format "starting utilization %.2f%% is not within a point of %s%%" \
    $utilization $::env(CORE_UTILIZATION)]
}

# kept for the floorplan check, since later steps add cells
odb::dbDoubleProperty_create $block floorplan_instance_area $instance_area

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
