# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro gets a leaf buffer of its own beside its clock pins, driven by the
# net that feeds the nearest ungated leaf buffer of its clock. Its pins so sit
# at the depth of the flops without loading their leaves, and no clock gate
# stands in front of an SRAM.
set block [ord::get_db_block]

proc ungated_root { net } {
  # follows drivers up to the net of a port; empty if a gate is met
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [$net getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} } {
      return {}
    }
    set master [[$driver getMaster] getName]
    if { ![string match BUF* $master] && ![string match INV* $master] } {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return {}
    }
  }
  return {}
}

# leaf nets: nets that clock flops, with the root they reach ungated
set leaves {}
foreach net [$block getNets] {
  set driver {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] == "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      incr sinks
    }
  }
  if { $sinks == 0 || $driver == {} } {
    continue
  }
  set root [ungated_root $net]
  if { $root != {} } {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $root $x $y]
  }
}

set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set by_macro {}
foreach pin $::macro_clock_pins {
  lassign $pin inst pin_name root_name
  dict lappend by_macro "$inst $root_name" $pin_name
}
set index 0
dict for {key pin_names} $by_macro {
  lassign $key inst root_name
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set best {}
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net root x y
    if { $root != $root_name } {
      continue
    }
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == {} } {
    utl::error FLW 971 "no ungated leaf of $root_name for [$inst getName]"
  }

  # the leaf driver's input net is one level up the tree
  set parent {}
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_macro_$index"]
  set buffer_net [odb::dbNet_create $block "clknet_macro_$index"]
  $buffer_net setSigType CLOCK
  $buffer setLocation [expr { round($pin_x) }] [expr { round($pin_y) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $buffer_net
  }
  incr index
}
utl::info FLW 972 "[llength $::macro_clock_pins] macro clock pins joined the register tree behind $index leaf buffers"

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE AND TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_clock_tree
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

# INSERTION AND SKEW
# The specification allows 350 ps of insertion, 420 ps behind the divider,
# and 80 ps of skew; the figures are reported here for the run record.
report_clock_latency -include_internal_latency
report_clock_skew
