# STAGE TIMING AT ONE CORNER
# A saved stage is timed alone at one corner with the functional SDC, as
# sign-off does, and its worst paths, sizes and flavour shares are reported.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set stage $::env(REPORT_STAGE)
set tree_built [expr { [lsearch -exact {place floorplan} $stage] < 0 }]
if { $tree_built } {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# parasitics as far as the stage goes
if { $stage == "route" || $stage == "final" } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif { $stage == "grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SLACK
puts "STAGE $stage corner $::env(REPORT_CORNER)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SIZE AND FLAVOURS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set flavour {R 0 L 0 SL 0}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [string match *TAPCELL* [$master getName]] \
       || [string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] } {
    incr flavour($vt)
  }
}
set core [$block getCoreArea]
puts [format "cells %d, cell area %.1f um2, core %.3f x %.3f um" $cells $cell_area \
  [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }]]
foreach vt {R L SL} {
  puts [format "flavour %s %d %.1f%%" $vt $flavour($vt) [expr { 100.0 * $flavour($vt) / $cells }]]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout input_pins} -digits 1 -format end
report_checks -path_delay max -group_path_count 4 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
if { $tree_built } {
  report_clock_skew
  report_clock_latency -include_internal_latency
}
