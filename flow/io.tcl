# PIN SIDES BY INTERFACE
# Fetch sits to the north, execute and retire to the south, the control bus
# and the sensor alert to the west, and scan to the east. The clock and core
# reset enter at the middle of the north edge, above the lookup pipeline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]

set sides {
  top    {fetch_* pred_*}
  bottom {exe_* commit_* flush_*}
  right  {scan_*}
  centre {clk rst_n}
}

# WEST EDGE
# The outer west SRAM column stands flush with the west edge, so the control
# bus and the alert leave on M6, over the column, at fixed places: in name
# order every eleventh M6 track (0.704 um), with droop_alert at the height of
# the sensor's alert pin to keep that unregistered path short. Placed by
# wire length alone, they crowded into the two corners beside the column.
set west {}
foreach bterm [$block getBTerms] {
  if { [string match s_axi_* [$bterm getName]] || [$bterm getName] == "axi_rst_n" } {
    lappend west [$bterm getName]
  }
}
set west [lsort -dictionary $west]
set half [expr { [llength $west] / 2 }]
set west [concat [lrange $west 0 [expr { $half - 1 }]] droop_alert [lrange $west $half end]]

set sensor {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "droop_sensor" } {
    set sensor $inst
  }
}
lassign [[$sensor findITerm alert] getAvgXY] found alert_x alert_y
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridPatternY 0] origin count step
set pitch [expr { 11 * $step }]
set alert_track [expr { $origin + round(double($alert_y - $origin) / $step) * $step }]
set first [expr { $alert_track - $half * $pitch }]
if { $first < [$die yMin] + 2 * $dbu || $first + ([llength $west] - 1) * $pitch > [$die yMax] - 2 * $dbu } {
  utl::error FLW 922 "the west pins do not fit along the edge"
}
set index 0
foreach name $west {
  set y [expr { double($first + $index * $pitch) / $dbu }]
  place_pin -pin_name $name -layer M6 -location [list 0 $y] -force_to_die_boundary
  incr index
}

set placed $west
dict for {side patterns} $sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  if { $names == {} } {
    utl::error FLW 920 "no port matches $patterns"
  }
  if { $side == "centre" } {
    set region "top:[expr { $centre - 6.0 }]-[expr { $centre + 6.0 }]"
  } else {
    set region "$side:*"
  }
  set_io_pin_constraint -pin_names $names -region $region
  lappend placed {*}$names
}

# every signal port needs a side
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type != "POWER" && $type != "GROUND" && [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 921 "port [$bterm getName] has no side"
  }
}
