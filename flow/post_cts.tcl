# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(BPU_SDC_FILE)
set_propagated_clock [all_clocks]

# SHIFT-MODE RESETS
# The functional SDC takes both resets as asynchronous, without hold. In
# shift mode the tester drives them on the shift clock, and the first stages
# of their synchronisers capture them with a hold check, which missed by 42 ps
# at SS where such a flop was clocked late. Repair therefore sees them as the
# shift SDC does, from the mean clock arrival with no delay (the minimum only,
# so that the bound of one period still governs their setup). The later stages
# take these lines from the SDC that this stage writes.
unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {rst_n axi_rst_n}]

# SHIFT-MODE AXI INPUTS
# The shift SDC has no axi_clk, so it times the AXI inputs from the mean
# arrival of clk, while their flops stay behind the divider gate and are
# clocked about 30 ps later at FF. Repair saw only the functional reference
# and left these inputs at +4 ps in shift mode against +30 ps in functional
# mode. A second minimum delay from clk makes repair cover both.
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports -filter "direction == input" s_axi_*]
estimate_parasitics -placement

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each SRAM and the sensor get a buffer of their own beside their clock pins.
# Its input joins the ungated part of the register tree at the net whose
# arrival brings the pins to their target, nearest to the macro. The sensor
# has no inner insertion and is due at the mean arrival of the flops. The
# SRAM pins are due 50 ps earlier, the insertion that we assume inside the
# SRAM, so that its inner clock meets the flops; never later than 265 ps,
# which leaves 35 ps of the 300 ps at the pin for routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_delay 45.0

set flop_sum 0.0
set flop_count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "name == CLK"] {
  set flop_sum [expr { $flop_sum + [get_property $pin arrival_max_rise] }]
  incr flop_count
}
set sensor_target [expr { $flop_sum / $flop_count }]
set macro_target [expr { min($sensor_target - 50.0, 265.0) }]
utl::info FLW 975 [format "%d flops of clk arrive at %.1f ps on average; SRAM pins are due at %.1f ps" \
  $flop_count $sensor_target $macro_target]

proc ungated_root { net } {
  # follows buffers up to the net of a port; empty if anything else drives it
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
    if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return {}
    }
  }
  return {}
}

# tree nets driven by an ungated buffer: arrival at the driver and pin places
set ::tree_nets {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
    continue
  }
  set root [ungated_root $net]
  if { $root == {} } {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lassign [[$inst findITerm Y] getAvgXY] found x y
  lappend ::tree_nets [list $net $root $arrival [list [list $x $y]]]
}
utl::info FLW 973 "[llength $::tree_nets] ungated tree nets to hang macro clocks on"

proc nearest_tree_net { root x y wanted } {
  # the net with the nearest driver whose arrival lies within 10 ps of the
  # wanted one; the window widens until some net qualifies. Distance to the
  # driver, not to the nearest sink, since a trunk net's sinks lie far from
  # its driver and the wire to a far sink added up to 80 ps.
  foreach window {10 20 40 80 160 1000} {
    set best {}
    set best_distance -1
    foreach candidate $::tree_nets {
      lassign $candidate net net_root arrival points
      if { $net_root != $root || abs($arrival - $wanted) > $window } {
        continue
      }
      foreach point $points {
        set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best [list $net $arrival]
          set best_distance $distance
        }
      }
    }
    if { $best != {} } {
      return $best
    }
  }
  return {}
}

# Each buffer drives the two 25 fF pins of one SRAM. At this stage's estimate
# a BUFx8 gave them 68 ps of slew at SS and a BUFx12f 49 ps; routed, both come
# to about 36 ps at TT, where the limit is 60.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set by_macro {}
foreach pin $::macro_clock_pins {
  lassign $pin inst pin_name root_name
  dict lappend by_macro "$inst $root_name" $pin_name
}

set macro_buffers {}
set index 0
dict for {key pin_names} $by_macro {
  lassign $key inst root_name
  set target [expr { [[$inst getMaster] getName] == "droop_sensor" ? $sensor_target : $macro_target }]

  # beside the pins, outside the macro's row halo
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if { abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) } {
    set x [expr { [$box xMin] - round(3.0 * $dbu) - [$buffer_master getWidth] }]
  } else {
    set x [expr { [$box xMax] + round(3.0 * $dbu) }]
  }
  set y [expr { round($pin_y) }]

  lassign [nearest_tree_net $root_name $x $y [expr { $target - $buffer_delay }]] parent arrival
  if { $parent == {} } {
    utl::error FLW 971 "no ungated tree net of $root_name for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set buffer_net [odb::dbNet_create $block "clknet_macro_$index"]
  $buffer_net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $buffer_net
  }
  lappend macro_buffers [list $buffer $inst $pin_names $root_name $target $arrival]
  incr index
}
detailed_placement
estimate_parasitics -placement

# more passes: each buffer moves to the net that corrects its measured error
for { set pass 0 } { $pass < 4 } { incr pass } {
  set corrected {}
  foreach entry $macro_buffers {
    lassign $entry buffer inst pin_names root_name target arrival
    set pin_arrival [get_property [get_pins [$inst getName]/[lindex $pin_names 0]] arrival_max_rise]
    set wanted [expr { $arrival - ($pin_arrival - $target) }]
    lassign [$buffer getLocation] x y
    lassign [nearest_tree_net $root_name $x $y $wanted] parent new_arrival
    set input [$buffer findITerm A]
    if { $parent != {} && abs($pin_arrival - $target) > 10.0 && [$parent getName] != [[$input getNet] getName] } {
      $input disconnect
      $input connect $parent
      set arrival $new_arrival
    }
    lappend corrected [list $buffer $inst $pin_names $root_name $target $arrival]
  }
  set macro_buffers $corrected
  estimate_parasitics -placement
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer inst pin_names root_name target
  foreach pin_name $pin_names {
    set pin [get_pins [$inst getName]/$pin_name]
    utl::info FLW 974 [format "%s/%s arrives at %.1f ps (target %.0f), slew %.1f ps" \
      [$inst getName] $pin_name [get_property $pin arrival_max_rise] $target [get_property $pin slew_max]]
  }
}
utl::info FLW 972 "[llength $::macro_clock_pins] macro clock pins joined the register tree behind $index buffers"

# TREE AND TIMING REPAIR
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
