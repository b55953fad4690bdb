# The low-power grade's hook hangs the SRAM clock gates on the register tree
# and repairs timing.
source [file join [file dirname [file dirname [file normalize [info script]]]] low_power post_cts.tcl]

# BUFFERED GATE PAIRS
# In the compact outline the pairs at the top of the east columns found no
# tree net within 60 um that arrives early enough: at the tree step btb0_lo
# and btb1_lo were 94 ps late in run compact_r1 and 45 ps in run compact_r2,
# and the check of the routed tree counted them into 120 ps of skew in the
# first. A pair that still misses its target by more than 10 ps gets a clock
# buffer of its own beside its gates. The buffer's input takes the tree net,
# driven within 120 um, whose arrival brings the pins to their target; the
# buffer carries the long wire, so the gates keep a sharp edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pair_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffer_delay 25.0

proc far_tree_net { root x y wanted } {
  # The net whose driver arrival, plus 0.3 ps a micron of wire to the
  # buffer, comes nearest the wanted arrival, among those driven within
  # 120 um. Returns the net and that sum.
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
      if { $distance > 120.0 } {
        continue
      }
      set reach [expr { $arrival + 0.3 * $distance }]
      set cost [expr { abs($reach - $wanted) + 0.05 * $distance }]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best [list $net $reach]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc feed_buffer { buffer net } {
  set input [$buffer findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  $input connect $net
}

# pairs more than 10 ps off target, each with its buffer
set buffered {}
foreach entry $pair_entries {
  lassign $entry sram gates root_name parent arrival
  set error [expr { [pair_arrival $sram $gates] - $macro_target }]
  if { abs($error) <= 10.0 } {
    continue
  }
  lassign [pair_place $gates] x y
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $pair_buffer clkbuf_pair_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_pair_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach supply {VDD VSS} {
    set supply_net [$block findNet $supply]
    if { $supply_net != "NULL" } {
      [$buffer findITerm $supply] connect $supply_net
    }
  }
  hang_pair $gates $net
  lassign [far_tree_net $root_name $x $y [expr { $macro_target - $gate_delay - $buffer_delay }]] feed reach
  if { $feed == {} } {
    utl::error FLW 1041 "no tree net of $root_name within 120 um of the gates of [$sram getName]"
  }
  feed_buffer $buffer $feed
  lappend buffered [list $sram $gates $root_name $buffer $parent $error $feed $reach]
}
if { $buffered != {} } {
  detailed_placement
  estimate_parasitics -placement
}

# Each pass moves a buffer's input to the net that corrects the measured
# error, and the best feed that a pass measured is kept. Where no feed
# beats the pair's own net of the hook, the buffer goes again.
set best {}
foreach entry $buffered {
  lassign $entry sram gates root_name buffer parent error feed reach
  dict set best [$sram getName] [list $error {}]
}
for { set pass 0 } { $pass < 4 } { incr pass } {
  set corrected {}
  foreach entry $buffered {
    lassign $entry sram gates root_name buffer parent first_error feed reach
    set error [expr { [pair_arrival $sram $gates] - $macro_target }]
    if { abs($error) < abs([lindex [dict get $best [$sram getName]] 0]) } {
      dict set best [$sram getName] [list $error [list $feed $reach]]
    }
    lassign [[$buffer findITerm A] getAvgXY] found x y
    lassign [far_tree_net $root_name $x $y [expr { $reach - $error }]] new_feed new_reach
    if { $new_feed != {} && [$new_feed getName] != [$feed getName] } {
      feed_buffer $buffer $new_feed
      set feed $new_feed
      set reach $new_reach
    }
    lappend corrected [list $sram $gates $root_name $buffer $parent $first_error $feed $reach]
  }
  set buffered $corrected
  estimate_parasitics -placement
}

set kept 0
foreach entry $buffered {
  lassign $entry sram gates root_name buffer parent first_error feed reach
  set error [expr { [pair_arrival $sram $gates] - $macro_target }]
  lassign [dict get $best [$sram getName]] best_error best_feed
  if { abs($error) <= abs($best_error) } {
    set best_feed [list $feed $reach]
    set best_error $error
  }
  if { $best_feed == {} } {
    set net [[$buffer findITerm Y] getNet]
    hang_pair $gates $parent
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    utl::info FLW 1042 [format "%s: %.1f ps off target, no buffered feed does better" [$sram getName] $first_error]
    continue
  }
  feed_buffer $buffer [lindex $best_feed 0]
  incr kept
  utl::info FLW 1042 [format "%s: %.1f ps off target, %.1f ps behind %s from %s" [$sram getName] $first_error \
    $best_error [$buffer getName] [[lindex $best_feed 0] getName]]
}
utl::info FLW 1043 "$kept SRAM gate pairs buffered"

if { $buffered != {} } {
  estimate_parasitics -placement
  foreach entry $buffered {
    lassign $entry sram gates
    utl::info FLW 1044 [format "%s pins at %.1f ps (target %.0f)" [$sram getName] [pair_arrival $sram $gates] $macro_target]
  }
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  estimate_parasitics -placement
}
