# Release 1.2's hook reads the SDC, hangs the sensor on the register tree and
# repairs timing. The SRAM clock gates are then hung on the tree the same way,
# and timing is repaired again with the SRAMs clocked.
source [file join [file dirname [file dirname [file normalize [info script]]]] post_cts.tcl]

# SRAM CLOCK GATES ON THE REGISTER TREE
# Each gate's clock pin joins the ungated tree at the net whose arrival, plus
# the gate's delay, brings its SRAM pin to release 1.2's target, nearest to
# the gate. Further passes move a gate to the net that corrects its measured
# error at the SRAM pin.
set gate_delay 40.0
set gate_entries {}
foreach entry $::gate_clock_pins {
  lassign $entry gate sram pin_name root_name
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  lassign [nearest_tree_net $root_name $x $y [expr { $macro_target - $gate_delay }]] parent arrival
  if { $parent == {} } {
    utl::error FLW 986 "no ungated tree net of $root_name for [$gate getName]"
  }
  [$gate findITerm CLK] connect $parent
  lappend gate_entries [list $gate $sram $pin_name $root_name $arrival]
}
estimate_parasitics -placement

for { set pass 0 } { $pass < 4 } { incr pass } {
  set corrected {}
  foreach entry $gate_entries {
    lassign $entry gate sram pin_name root_name arrival
    set pin_arrival [get_property [get_pins [$sram getName]/$pin_name] arrival_max_rise]
    set wanted [expr { $arrival - ($pin_arrival - $macro_target) }]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    lassign [nearest_tree_net $root_name $x $y $wanted] parent new_arrival
    set input [$gate findITerm CLK]
    if { $parent != {} && abs($pin_arrival - $macro_target) > 10.0 && [$parent getName] != [[$input getNet] getName] } {
      $input disconnect
      $input connect $parent
      set arrival $new_arrival
    }
    lappend corrected [list $gate $sram $pin_name $root_name $arrival]
  }
  set gate_entries $corrected
  estimate_parasitics -placement
}
foreach entry $gate_entries {
  lassign $entry gate sram pin_name
  set pin [get_pins [$sram getName]/$pin_name]
  utl::info FLW 987 [format "%s/%s arrives at %.1f ps (target %.0f), slew %.1f ps, gate clock %.1f ps" \
    [$sram getName] $pin_name [get_property $pin arrival_max_rise] $macro_target [get_property $pin slew_max] \
    [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]]
}
utl::info FLW 988 "[llength $gate_entries] SRAM clock gates joined the register tree"

# TIMING REPAIR WITH THE SRAMS CLOCKED
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

report_clock_latency -include_internal_latency
report_clock_skew
