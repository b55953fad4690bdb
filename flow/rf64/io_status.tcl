# PIN STATUS
# The pins that the placer placed in release 1.4 are PLACED again, the
# others stay FIXED, and none may have left its place in the plan.
set block [ord::get_db_block]
set plan $::env(PIN_PLAN)
set handle [open $plan]
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2 status
  set bpins [[$block findBTerm $name] getBPins]
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if { [llength $bpins] != 1 || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] != [list $x1 $y1 $x2 $y2] } {
    utl::error FLW 1024 "pin $name left its place in the plan"
  }
  [lindex $bpins 0] setPlacementStatus [dict get {FIXED FIRM PLACED PLACED} $status]
}
close $handle
