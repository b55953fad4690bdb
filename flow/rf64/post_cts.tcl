# TREE AND SENSOR
# The common hook reads the SDC, hangs the sensor on the register tree and
# repairs timing. The SRAM clock gates are still held back at this point.
source [file join [file dirname [file dirname [file normalize [info script]]]] post_cts.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BEFORE THE GATES
proc flop_spread {} {
  # Earliest and latest clock pin of the flops of clk. The flops behind the
  # AXI divider are also reached by clk, but they belong to axi_clk, which has
  # its own insertion target.
  set divided {}
  foreach cell [all_registers -clock axi_clk -edge_triggered -cells] {
    dict set divided [get_full_name $cell] 1
  }
  set earliest {}
  set latest {}
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "name == CLK"] {
    if { [dict exists $divided [string range [get_full_name $pin] 0 end-4]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      continue
    }
    if { $earliest == {} || $arrival < [lindex $earliest 1] } {
      set earliest [list [get_full_name $pin] $arrival]
    }
    if { $latest == {} || $arrival > [lindex $latest 1] } {
      set latest [list [get_full_name $pin] $arrival]
    }
    incr count
  }
  return [list $count $earliest $latest]
}

lassign [flop_spread] count earliest latest
utl::info FLW 1081 [format "before the SRAM gates, %d flops of clk arrive at %.1f to %.1f ps (%.1f ps)" \
  $count [lindex $earliest 1] [lindex $latest 1] [expr { [lindex $latest 1] - [lindex $earliest 1] }]]

# SRAM GATE BRANCHES
# Each SRAM's read and write gates share a clock buffer of their own. The
# buffer stands beside the driver of the tree net that feeds it, so the long
# wire is on the buffer's net and the tree net takes one input pin and a stub.
# Gates hung straight on a trunk net made its 3,473 flops 60 ps late in the
# compact grade, because that net had been sized before they were hung.
set ::gate_delay 43.0  ;# ICGx8DC into the two SRAM pins
set ::buffer_delay 35.0  ;# clock buffer with a short wire
set ::wire_delay 0.2  ;# ps per um from the buffer to the gates
set ::feed_budget 2  ;# buffer inputs on one tree net
set ::feed_reach 100.0  ;# um from the feed's driver to the gates

set pairs {}
foreach entry $::gate_clock_pins {
  lassign $entry gate sram pin_name root_name
  dict lappend pairs "$sram $root_name" [list $gate $pin_name]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc feed_candidates {} {
  # every ungated tree net with its driver, the driver's place and arrival
  set candidates {}
  foreach entry $::tree_nets {
    lassign $entry net root
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver findITerm Y] getAvgXY] found x y
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lappend candidates [list $net $root $driver $x $y $arrival]
  }
  return $candidates
}

proc gate_place { gates } {
  set sum_x 0
  set sum_y 0
  foreach member $gates {
    lassign [[[lindex $member 0] findITerm CLK] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $gates] }] [expr { $sum_y / [llength $gates] }]]
}

proc feed_reach { arrival distance } {
  expr { $arrival + $::buffer_delay + $::wire_delay * $distance }
}

proc choose_feed { candidates root x y wanted current } {
  # The net whose driver arrival, plus the buffer and its wire to the gates,
  # comes nearest the wanted arrival at the gates' clock pins, with 0.1 ps a
  # micron counted against a long wire. A net whose budget is spent is passed
  # over, unless it already feeds this buffer.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set best_cost -1
  foreach candidate $candidates {
    lassign $candidate net net_root driver driver_x driver_y arrival
    set name [$net getName]
    if { $net_root != $root || ($name != $current && [dict exists $::feed_count $name]
                                && [dict get $::feed_count $name] >= $::feed_budget) } {
      continue
    }
    set distance [expr { double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu }]
    if { $distance > $::feed_reach } {
      continue
    }
    set reach [feed_reach $arrival $distance]
    set cost [expr { abs($reach - $wanted) + 0.1 * $distance }]
    if { $best_cost < 0 || $cost < $best_cost } {
      set best [list $net $driver $distance]
      set best_cost $cost
    }
  }
  return $best
}

proc buffer_master { distance } {
  # sized for the wire that it drives to the gates
  if { $distance <= 30.0 } {
    set name BUFx4f_ASAP7_75t_L
  } elseif { $distance <= 70.0 } {
    set name BUFx8_ASAP7_75t_L
  } else {
    set name BUFx12f_ASAP7_75t_L
  }
  return [[ord::get_db] findMaster $name]
}

proc move_feed { buffer net driver distance gate_x } {
  # input on the feed net, placed on the side of its driver that faces the gates
  set input [$buffer findITerm A]
  if { [$input getNet] != "NULL" } {
    set old [[$input getNet] getName]
    dict incr ::feed_count $old -1
    $input disconnect
  }
  $input connect $net
  dict incr ::feed_count [$net getName]
  set master [buffer_master $distance]
  if { [[$buffer getMaster] getName] != [$master getName] } {
    $buffer swapMaster $master
  }
  set box [$driver getBBox]
  if { $gate_x >= [$box xMax] } {
    set x [$box xMax]
  } else {
    set x [expr { [$box xMin] - [$master getWidth] }]
  }
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc pair_arrivals { sram gates } {
  set arrivals {}
  foreach member $gates {
    lappend arrivals [get_property [get_pins [$sram getName]/[lindex $member 1]] arrival_max_rise]
  }
  return $arrivals
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

set ::feed_count {}
set candidates [feed_candidates]
set branches {}
dict for {key gates} $pairs {
  lassign $key sram root_name
  lassign [gate_place $gates] x y
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block [buffer_master 0.0] clkbuf_gates_$name]
  set net [odb::dbNet_create $block clknet_gates_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach supply {VDD VSS} {
    set supply_net [$block findNet $supply]
    if { $supply_net != "NULL" } {
      [$buffer findITerm $supply] connect $supply_net
    }
  }
  foreach member $gates {
    set clock_pin [[lindex $member 0] findITerm CLK]
    if { [$clock_pin getNet] != "NULL" } {
      $clock_pin disconnect
    }
    $clock_pin connect $net
  }
  lassign [choose_feed $candidates $root_name $x $y [expr { $macro_target - $::gate_delay }] {}] feed driver distance
  if { $feed == {} } {
    utl::error FLW 1082 "no ungated tree net of $root_name within $::feed_reach um of the gates of [$sram getName]"
  }
  move_feed $buffer $feed $driver $distance $x
  lappend branches [list $sram $gates $root_name $buffer]
}
detailed_placement
estimate_parasitics -placement

# Each pass times the tree again, moves every buffer more than 5 ps off
# target to the feed that corrects its measured error, and keeps the best
# feed that any pass measured.
set best {}
for { set pass 0 } { $pass < 5 } { incr pass } {
  set candidates [feed_candidates]
  set moved 0
  foreach entry $branches {
    lassign $entry sram gates root_name buffer
    set error [expr { [mean [pair_arrivals $sram $gates]] - $macro_target }]
    set feed [[$buffer findITerm A] getNet]
    set key [$sram getName]
    if { ![dict exists $best $key] || abs($error) < abs([lindex [dict get $best $key] 0]) } {
      dict set best $key [list $error $feed]
    }
    if { abs($error) <= 5.0 } {
      continue
    }
    lassign [gate_place $gates] x y
    set driver [net_driver $feed]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set distance [expr { double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu }]
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    set wanted [expr { [feed_reach $arrival $distance] - $error }]
    lassign [choose_feed $candidates $root_name $x $y $wanted [$feed getName]] new_feed new_driver new_distance
    if { $new_feed != {} && [$new_feed getName] != [$feed getName] } {
      move_feed $buffer $new_feed $new_driver $new_distance $x
      incr moved
    }
  }
  utl::info FLW 1083 "pass [expr { $pass + 1 }]: $moved SRAM gate buffers moved to another feed"
  if { $moved == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# back to the best feed where the last pass did worse and its budget allows
set restored 0
foreach entry $branches {
  lassign $entry sram gates root_name buffer
  lassign [dict get $best [$sram getName]] error feed
  set name [$feed getName]
  if { [[[$buffer findITerm A] getNet] getName] == $name || [dict get $::feed_count $name] >= $::feed_budget } {
    continue
  }
  lassign [gate_place $gates] x y
  set driver [net_driver $feed]
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  move_feed $buffer $feed $driver [expr { double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu }] $x
  incr restored
}
if { $restored > 0 } {
  detailed_placement
}
estimate_parasitics -placement
utl::info FLW 1084 "[llength $branches] SRAM gate pairs behind buffers of their own, $restored returned to an earlier feed"

# TIMING REPAIR WITH THE SRAMS CLOCKED
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS
# The specification bounds the rclk to wclk difference of one SRAM by 10 ps.
set apart 0
foreach entry $branches {
  lassign $entry sram gates root_name buffer
  set arrivals [pair_arrivals $sram $gates]
  set difference [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
  set feed [[$buffer findITerm A] getNet]
  utl::info FLW 1085 [format "%s %s at %s ps, %.1f ps apart (target %.0f), %s from %s" [$sram getName] \
    [join [lmap member $gates { lindex $member 1 }] /] [join [lmap value $arrivals { format %.1f $value }] /] \
    $difference $macro_target [[$buffer getMaster] getName] [$feed getName]]
  if { $difference > 10.0 } {
    incr apart
  }
}
if { $apart > 0 } {
  utl::warn FLW 1086 "$apart SRAMs have their read and write clocks more than 10 ps apart"
}

# FLOP SPREAD
# Taken over the flops alone, since report_clock_skew counts the SRAM gate
# pins with them. The tree builder is asked for 60 ps. The arrivals carry the
# SDC's late derate, so the figure is about 5% above the nominal spread.
lassign [flop_spread] count earliest latest
set spread [expr { [lindex $latest 1] - [lindex $earliest 1] }]
utl::info FLW 1087 [format "%d flops of clk arrive at %.1f ps (%s) to %.1f ps (%s), %.1f ps apart" $count \
  [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] $spread]
if { $spread > 60.0 } {
  utl::error FLW 1088 [format "the flops of clk lie %.1f ps apart, more than the 60 ps asked of the tree" $spread]
}

report_clock_latency -include_internal_latency
