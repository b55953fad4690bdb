# Release 1.2's hook reads the SDC, hangs the sensor on the register tree and
# repairs timing. The SRAM clock gates are then hung on the tree the same way,
# and timing is repaired again with the SRAMs clocked.
source [file join [file dirname [file dirname [file normalize [info script]]]] post_cts.tcl]

# SRAM CLOCK GATES ON THE REGISTER TREE
# The two gates of an SRAM join the ungated tree together, at the net whose
# arrival, plus the gate's delay, brings the SRAM's pins to release 1.2's
# target, among the nets driven near the gates. One net for both keeps the read and write
# clocks of an SRAM together, as its one buffer did in release 1.2, so that a
# read and a write of one word at one edge keep their order. Further passes
# move the pair to the net that corrects its measured mean error.
set gate_delay 40.0
set pairs {}
foreach entry $::gate_clock_pins {
  lassign $entry gate sram pin_name root_name
  dict lappend pairs "$sram $root_name" [list $gate $pin_name]
}

proc hang_pair { gates parent } {
  foreach member $gates {
    set input [[lindex $member 0] findITerm CLK]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $parent
  }
}

proc near_tree_net { root x y wanted } {
  # The net whose driver arrival, plus 0.4 ps for each micron to the gates,
  # comes nearest the wanted arrival, with another 0.4 ps a micron counted
  # against it, among the nets driven within 60 um. A far driver puts a long
  # wire on its net and delays every sink below it: at 117 um from the root
  # buffer a pair got 280 ps of slew. The leaf nets beside the SRAMs arrive
  # 50 to 90 ps too late, so the nearest net alone does not serve.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set best_cost -1
  foreach candidate $::tree_nets {
    lassign $candidate net net_root arrival points
    if { $net_root != $root } {
      continue
    }
    foreach point $points {
      set distance [expr { double(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / $dbu }]
      if { $distance > 60.0 } {
        continue
      }
      set cost [expr { abs($arrival + 0.4 * $distance - $wanted) + 0.4 * $distance }]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best [list $net $arrival]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc pair_place { gates } {
  # mean place of the gates' clock pins
  set sum_x 0
  set sum_y 0
  foreach member $gates {
    lassign [[[lindex $member 0] findITerm CLK] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $gates] }] [expr { $sum_y / [llength $gates] }]]
}

set pair_entries {}
dict for {key gates} $pairs {
  lassign $key sram root_name
  lassign [pair_place $gates] x y
  lassign [near_tree_net $root_name $x $y [expr { $macro_target - $gate_delay }]] parent arrival
  if { $parent == {} } {
    utl::error FLW 986 "no ungated tree net of $root_name for the gates of [$sram getName]"
  }
  hang_pair $gates $parent
  lappend pair_entries [list $sram $gates $root_name $parent $arrival]
}
estimate_parasitics -placement

proc pair_arrival { sram gates } {
  set sum 0.0
  foreach member $gates {
    set sum [expr { $sum + [get_property [get_pins [$sram getName]/[lindex $member 1]] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $gates] }]
}

for { set pass 0 } { $pass < 4 } { incr pass } {
  set corrected {}
  foreach entry $pair_entries {
    lassign $entry sram gates root_name parent arrival
    set pin_arrival [pair_arrival $sram $gates]
    set wanted [expr { $arrival - ($pin_arrival - $macro_target) }]
    lassign [pair_place $gates] x y
    lassign [near_tree_net $root_name $x $y $wanted] new_parent new_arrival
    if { $new_parent != {} && abs($pin_arrival - $macro_target) > 10.0 && [$new_parent getName] != [$parent getName] } {
      hang_pair $gates $new_parent
      set parent $new_parent
      set arrival $new_arrival
    }
    lappend corrected [list $sram $gates $root_name $parent $arrival]
  }
  set pair_entries $corrected
  estimate_parasitics -placement
}
foreach entry $pair_entries {
  lassign $entry sram gates
  set arrivals {}
  foreach member $gates {
    lassign $member gate pin_name
    set pin [get_pins [$sram getName]/$pin_name]
    lappend arrivals [get_property $pin arrival_max_rise]
    utl::info FLW 987 [format "%s/%s arrives at %.1f ps (target %.0f), slew %.1f ps, gate clock %.1f ps" \
      [$sram getName] $pin_name [get_property $pin arrival_max_rise] $macro_target [get_property $pin slew_max] \
      [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]]
  }
  set spread [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
  utl::info FLW 989 [format "%s read and write clocks %.1f ps apart" [$sram getName] $spread]
}
utl::info FLW 988 "[llength $::gate_clock_pins] SRAM clock gates joined the register tree in [llength $pair_entries] pairs"

# TIMING REPAIR WITH THE SRAMS CLOCKED
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

report_clock_latency -include_internal_latency
report_clock_skew
