source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN AND CONSTRAINTS
# The routed database is timed with the functional SDC read afresh, scan controls held at 0 as in sign-off's
# functional mode (the flow's own copy leaves them free for its hold repair).
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(R161_ECO_START).odb
set ::env(SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_FILE)
set_propagated_clock [all_clocks]

set edits [open $::env(R161_ECO_EDITS) w]
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires, as the stage reports take them.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

proc worst_slacks { label } {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  puts [format "%s: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $label $setup $hold]
  return [list $setup $hold]
}

# EARLY SRAM GATE PAIRS
# At the tree step the gate pairs of btb0_hi, btb1_hi and btb3_hi hung on a level-2 tree net about 8 ps before
# their target, so the tree hook gave them no buffer, but routed they came 31 ps earlier, and the own clock
# check counted them into 92.7 ps of skew. A pair on no buffer of its own whose pins come more than 30 ps before
# the flops' mean arrival less 50 ps gets a buffer beside its gates, fed from the same tree net, as the tree
# hook does for a pair off target. Only the new cells are placed, on free sites, and only the touched nets are
# routed again.
set pair_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set early_limit 30.0

proc pin_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set flop_sum 0.0
set flop_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && [lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk] >= 0 } {
    set flop_sum [expr { $flop_sum + $arrival }]
    incr flop_count
  }
}
set sram_due [expr { $flop_sum / $flop_count - 50.0 }]
puts $edits [format "flops of clk: %d, mean %.1f ps; SRAM pins due at %.1f ps" $flop_count [expr { $sram_due + 50.0 }] $sram_due]

set new_insts {}
set buffered_srams {}
set touched_nets {}
foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  set name [$sram getName]
  set base [string range $name 0 end-[string length .u_macro]]
  set gates {}
  foreach gate {u_read_gate u_write_gate} {
    lappend gates [$block findInst $base.$gate.u_icg]
  }
  set feeds [lsort -unique [lmap gate $gates { [[$gate findITerm CLK] getNet] getName }]]
  set arrival [expr { min([pin_arrival $name/rclk], [pin_arrival $name/wclk]) }]
  set early [expr { $sram_due - $arrival }]
  if { [llength $feeds] != 1 || [string match clknet_pair_* [lindex $feeds 0]] || $early <= $early_limit } {
    continue
  }
  set feed [$block findNet [lindex $feeds 0]]
  set x 0
  set y 0
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set x [expr { $x + $gate_x / 2 }]
    set y [expr { $y + $gate_y / 2 }]
  }
  set label [string map {. _} $name]
  set buffer [odb::dbInst_create $block $pair_buffer clkbuf_eco_$label]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_eco_$label]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $feed
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  lappend new_insts $buffer
  lappend buffered_srams $name
  dict set touched_nets [$feed getName] 1
  dict set touched_nets [$net getName] 1
  puts $edits [format "buffer %s: pins at %.1f ps, %.1f ps early, fed from %s" $name $arrival $early [$feed getName]]
}
puts $edits "new cells: [llength $new_insts]"

# SENSOR CLOCK
# The tree step put the sensor's clock pin behind a buffer on a deep branch at 273 ps, but routed it came at
# 317 ps, so the block's Liberty model gave the alert 178 ps from the sensor pin, over the 120 ps budget, once
# the earliest clock pin is taken off. The sensor's buffer takes the tree net within 120 um whose arrival,
# plus 0.3 ps a micron of wire, brings the pin nearest the SRAM pins' due time.
set sensor_pin [$block findITerm u_droop_sensor/clk]
foreach term [[$sensor_pin getNet] getITerms] {
  if { [$term isOutputSignal] } {
    set sensor_buffer [$term getInst]
  }
}
set sensor_input [$sensor_buffer findITerm A]
set old_feed [$sensor_input getNet]
lassign [$sensor_input getAvgXY] found input_x input_y

proc feed_reach { net x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      lassign [$term getAvgXY] found driver_x driver_y
      set distance [expr { double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu }]
      set arrival [get_property [get_pins [$term getName]] arrival_max_rise]
      return [list $distance [expr { $arrival + 0.3 * $distance }]]
    }
  }
  return {}
}

set sensor_arrival [pin_arrival u_droop_sensor/clk]
lassign [feed_reach $old_feed $input_x $input_y] old_distance old_reach
set local_delay [expr { $sensor_arrival - $old_reach }]
set best {}
set best_error -1
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || ![string match clknet_* [$net getName]] || $net == [$sensor_pin getNet] } {
    continue
  }
  set driver {}
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver $term
    }
  }
  if { $driver == {} || ![string match clkbuf_* [[$driver getInst] getName]]
       || [string match clkbuf_eco_* [[$driver getInst] getName]] } {
    continue
  }
  lassign [feed_reach $net $input_x $input_y] distance reach
  if { $distance > 120.0 } {
    continue
  }
  set error [expr { abs($reach + $local_delay - $sram_due) }]
  if { $best_error < 0 || $error < $best_error } {
    set best $net
    set best_error $error
  }
}
puts $edits [format "sensor clock at %.1f ps from %s; due at %.1f ps" $sensor_arrival [$old_feed getName] $sram_due]
if { $best != {} && $best != $old_feed } {
  $sensor_input disconnect
  $sensor_input connect $best
  dict set touched_nets [$old_feed getName] 1
  dict set touched_nets [$best getName] 1
  puts $edits [format "sensor buffer %s fed from %s, %.1f ps off due by the estimate" [$sensor_buffer getName] \
    [$best getName] $best_error]
}

# PLACEMENT AND ROUTING OF THE EDITS
# Fill comes out, every other cell is locked, the new cells are legalized on free sites, and the touched nets
# lose their wires and are routed again around the rest.
proc place_and_route { new_insts touched_nets } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  global_connect
  remove_fillers
  set released_status {}
  foreach inst [$block getInsts] {
    if { [lsearch $new_insts $inst] < 0 } {
      dict set released_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [dict exists $released_status [$inst getName]] } {
      $inst setPlacementStatus [dict get $released_status [$inst getName]]
    }
  }
  check_placement -verbose
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $::edits [format "place %s %.3f %.3f" [$inst getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }

  global_route -start_incremental
  foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $::edits "nets rerouted: [dict size $touched_nets]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/r161_eco_congestion.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/r161_eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  check_placement
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

if { [dict size $touched_nets] > 0 } {
  place_and_route $new_insts $touched_nets
  foreach name $buffered_srams {
    puts $edits [format "%s pins now at %.1f and %.1f ps" $name [pin_arrival $name/rclk] [pin_arrival $name/wclk]]
  }
  puts $edits [format "sensor clock now at %.1f ps" [pin_arrival u_droop_sensor/clk]]
}

# HOLD INTO THE ALERT FLOPS
# The earlier sensor clock leaves the alert's edge detector and sticky bit short of hold at the fast corner.
# Hold repair buffers the ends under a 5 ps margin, with 5% on-chip variation, and its cells are placed and
# routed as above.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
remove_fillers
repair_timing -hold -hold_margin 5.0 -match_cell_footprint -skip_cell_moves -skip_placing_again
set hold_insts {}
set hold_nets {}
foreach inst [$block getInsts] {
  if { ![dict exists $old_insts [$inst getName]] } {
    lappend hold_insts $inst
    foreach term [$inst getITerms] {
      if { [$term getNet] != "NULL" && [[$term getNet] getSigType] == "SIGNAL" } {
        dict set hold_nets [[$term getNet] getName] 1
      }
    }
  }
}
puts $edits "hold cells: [llength $hold_insts]"
unset_timing_derate
place_and_route $hold_insts $hold_nets

# SETUP BY THRESHOLD SWAPS
# The late paths are commit port inputs into u_commit's stage registers, whose hold buffers sit after the
# enable mux. Only swaps to a faster flavour of the same footprint are allowed: no cell moves, every pin keeps
# its shape, so the routed wires stay as they are. The margin covers the gap between this extraction and
# sign-off's, and the slack is taken with 5% on-chip variation.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set setup_margin 5.0
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
lassign [worst_slacks before] setup_before hold_before

repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -skip_last_gasp \
  -skip_placing_again -setup_margin $setup_margin

set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    error "timing ECO: new instance $name in setup repair"
  }
  set master [[$inst getMaster] getName]
  if { $master != [dict get $masters $name] } {
    puts $edits "swap $name [dict get $masters $name] $master"
    incr swaps
  }
}
if { [llength [$block getInsts]] != [dict size $masters] } {
  error "timing ECO: the instance count changed"
}
puts $edits "swapped cells: $swaps"

lassign [worst_slacks after] setup_after hold_after
puts $edits [format "setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before $setup_after $hold_before \
  $hold_after]
close $edits
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
if { $setup_after < 0 || $hold_after < 0 } {
  error "timing ECO: slack still under zero"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(R161_ECO_START).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
