# Utilization is judged on the floorplan, before placement and repair add
# cells. The outline is read from the floorplan and from the final layout.
set layout_def CHECK_FLOORPLAN_DEF
source [file join [file dirname [info script]] read_layout.tcl]

# UTILIZATION
# Standard cells and macros over the core; taps come after the sizing.
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [lsearch -exact {CORE_SPACER CORE_WELLTAP} [$master getType]] >= 0 } {
    continue
  }
  set instance_area [expr { $instance_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
if { $core_area <= 0 || $instance_area <= 0 } {
  error "no core or no instances in [setting CHECK_FLOORPLAN_DEF]"
}
set utilization [expr { 100.0 * $instance_area / $core_area }]
puts [format "instances %.1f um2, core %.3f x %.3f um" $instance_area [um [$core dx]] [um [$core dy]]]
puts [format "FIGURE floorplan_utilization_pct %.2f" $utilization]

# OUTLINE
set die [$block getDieArea]
set aspect [expr { double([$die dx]) / [$die dy] }]
puts [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts [format "FIGURE outline_aspect %.4f" $aspect]

# the final layout keeps the floorplan's outline
set final_def [open [input_file CHECK_DEF]]
set final_die {}
while { [gets $final_def line] >= 0 } {
  if { [regexp {^\s*DIEAREA\s+(.*);} $line -> points] } {
    set final_die [regexp -all -inline {\-?\d+} $points]
    break
  }
}
close $final_def
set floorplan_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set misses {}
set tolerance [limit UTILIZATION_TOLERANCE_PCT 1.0]
# 54% for the outline frozen with the RTL, 65% for the compact grade
set planned [expr { [info exists ::env(CHECK_UTILIZATION_PCT)] ? $::env(CHECK_UTILIZATION_PCT) : 54.0 }]
if { abs($utilization - $planned) > $tolerance } {
  lappend misses [format "utilization %.2f%% is not within %g points of %g%%" $utilization $tolerance $planned]
}
set aspect_tolerance [limit ASPECT_TOLERANCE 0.01]
if { abs($aspect - 1.6) > 1.6 * $aspect_tolerance } {
  lappend misses [format "outline aspect %.4f is not 1.6 within %g%%" $aspect [expr { 100 * $aspect_tolerance }]]
}
if { $final_die != $floorplan_die } {
  lappend misses "final outline ($final_die) differs from the floorplan's ($floorplan_die)"
}
verdict $misses
