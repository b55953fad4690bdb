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
  left   {s_axi_* droop_alert axi_rst_n}
  right  {scan_*}
  centre {clk rst_n}
}

set placed {}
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
