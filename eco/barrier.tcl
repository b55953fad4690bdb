source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edits [open $::env(ECO_EDITS) w]
set touched_nets {}
set new_insts {}

# QUERIES

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 970 "ECO: instance $name not found"
  }
  return $inst
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 971 "ECO: net $name not found"
  }
  return $net
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 972 "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc expect_master { inst pattern } {
  if { ![string match $pattern [[$inst getMaster] getName]] } {
    utl::error FLW 973 "ECO: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# EDITS

proc note { text } {
  puts $::edits $text
}

proc touch { net } {
  dict set ::touched_nets [$net getName] 1
}

proc reconnect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  note "move [$inst getName]/$pin from [expr { $old == "NULL" ? {-} : [$old getName] }] to [$net getName]"
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# A new cell goes where its anchor is; detailed placement finds it a site.
proc new_cell { name master anchor pins } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell == "NULL" } {
    utl::error FLW 974 "ECO: cell $master not found"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_insts $inst
  note "add $name $master"
  return $inst
}

proc output_of { inst } {
  set net [new_net "[$inst getName]_y"]
  [$inst findITerm Y] connect $net
  return $net
}

proc gate { name master anchor pins } {
  return [output_of [new_cell $name $master $anchor $pins]]
}

# RESET TREE
# The core reset's tree is walked from its root through buffers and
# inverters. Each load that is not a buffer is classed by the registers and
# ports its output reaches: the AXI block and the divider keep the core
# reset, everything else takes the predictor reset.

set reset_root_gate NULL
foreach iterm [[find_net core_reset_pin] getITerms] {
  if { ![$iterm isOutputSignal] } {
    set reset_root_gate [$iterm getInst]
  }
}
expect_master $reset_root_gate AOI21*
set reset_root [pin_net $reset_root_gate Y]

proc is_buffer { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [string match INV* [[$inst getMaster] getName]]
}

proc is_sink { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [regexp {^(DFF|SDF|DLL|ICG|DHL)} $name] || [string match fakeregfile* $name]
                 || [string match droop_sensor* $name] }]
}

proc module_of { inst } {
  set name [$inst getName]
  set dot [string first . $name]
  return [expr { $dot < 0 ? "top" : [string range $name 0 [expr { $dot - 1 }]] }]
}

# modules that a net's fanout reaches
proc reach { net } {
  if { [info exists ::reach_memo([$net getName])] } {
    return $::reach_memo([$net getName])
  }
  set ::reach_memo([$net getName]) {}
  set modules {}
  if { [llength [$net getBTerms]] > 0 } {
    dict set modules port 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_sink $inst] } {
      dict set modules [module_of $inst] 1
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        foreach module [dict keys [reach [$output getNet]]] {
          dict set modules $module 1
        }
      }
    }
  }
  set ::reach_memo([$net getName]) $modules
  return $modules
}

proc load_class { iterm } {
  set inst [$iterm getInst]
  if { [is_sink $inst] } {
    set modules [list [module_of $inst]]
  } else {
    set modules {}
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend modules {*}[dict keys [reach [$output getNet]]]
      }
    }
  }
  set core 0
  set other 0
  foreach module $modules {
    if { $module in {u_axi u_clk_div} } {
      incr core
    } else {
      incr other
    }
  }
  if { $core && $other } {
    utl::error FLW 975 "ECO: reset load [$inst getName] reaches both the AXI block and the predictor: $modules"
  }
  return [expr { $core ? "core" : "predictor" }]
}

# nets of the tree: polarity (1 under an odd number of inverters), parent
# buffer, and the loads that are not buffers
proc walk_tree { net polarity } {
  dict set ::tree_polarity [$net getName] $polarity
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [pin_net $inst Y]
      dict set ::tree_parent [$output getName] [$net getName]
      walk_tree $output [expr { $polarity ^ [is_inverter $inst] }]
    } else {
      lappend ::tree_loads [list $iterm [$net getName] $polarity [load_class $iterm]]
    }
  }
}

set tree_polarity {}
set tree_parent {}
set tree_loads {}
walk_tree $reset_root 0

# the first net of the tree that splits into several buffers takes the gate
set cut $reset_root
while { 1 } {
  set buffers {}
  foreach iterm [$cut getITerms] {
    if { ![$iterm isOutputSignal] && [is_buffer [$iterm getInst]] } {
      lappend buffers [$iterm getInst]
    }
  }
  if { [llength $buffers] != 1 } {
    break
  }
  set cut [pin_net [lindex $buffers 0] Y]
}
if { [dict get $tree_polarity [$cut getName]] != 0 } {
  utl::error FLW 976 "ECO: the reset tree first splits on an inverted net, [$cut getName]"
}
note "reset tree: root [$reset_root getName], gate on [$cut getName], [llength $tree_loads] loads"

# the loads of each buffer on the cut net, by class
proc branch_of { net_name } {
  set branch $net_name
  while { [dict exists $::tree_parent $branch] && [dict get $::tree_parent $branch] != [$::cut getName] } {
    set branch [dict get $::tree_parent $branch]
  }
  return [expr { [dict exists $::tree_parent $branch] ? $branch : {} }]
}

set branch_count {}
foreach load $tree_loads {
  lassign $load iterm net_name polarity class
  set branch [branch_of $net_name]
  if { $branch != {} } {
    dict incr branch_count "$branch $class"
  }
}

# GATE ON THE RESET TREE
# Branches that serve mostly the predictor move behind the gate; the loads
# left on the wrong side move to the nearest net of their side and polarity.
set clear_flop_name "u_barrier.clear\$_DFF_P_"
set cell_flop SDFHx1_ASAP7_75t_R
set cut_driver [driver_of $cut]
set gate_anchor [location $cut_driver]
set clear_qn [new_net eco_barrier_clear_qn]
set gated [gate eco_barrier_reset_gate AND2x4_ASAP7_75t_R $gate_anchor [list A $cut B $clear_qn]]
dict set tree_polarity [$gated getName] 0
note "gate: [$gated getName] = [$cut getName] and not clear, the predictor reset (active low)"

set gated_branches {}
foreach iterm [$cut getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] || ![is_buffer $inst] || $inst == [driver_of $gated] } {
    continue
  }
  set branch [[pin_net $inst Y] getName]
  set core [expr { [dict exists $branch_count "$branch core"] ? [dict get $branch_count "$branch core"] : 0 }]
  set other [expr { [dict exists $branch_count "$branch predictor"] ? [dict get $branch_count "$branch predictor"] : 0 }]
  note "branch $branch: $core core reset loads, $other predictor loads"
  if { $other > $core } {
    reconnect $inst A $gated
    dict set gated_branches $branch 1
  }
}

proc side_of { net_name } {
  if { $net_name == [$::gated getName] } {
    return predictor
  }
  return [expr { [dict exists $::gated_branches [branch_of $net_name]] ? "predictor" : "core" }]
}

proc under { net_name top } {
  while { 1 } {
    if { $net_name == $top } {
      return 1
    }
    if { ![dict exists $::tree_parent $net_name] } {
      return 0
    }
    set net_name [dict get $::tree_parent $net_name]
  }
}

# The nearest net that ends on a side with a polarity: one that serves that
# side alone, or a mixed one that stays there, never one under the buffer
# being moved.
proc nearest_net { side polarity place { moving {} } } {
  set best {}
  set best_distance -1
  dict for {net_name net_polarity} $::tree_polarity {
    if { $net_polarity != $polarity || ($moving != {} && [under $net_name $moving])
         || ($net_name != [$::gated getName] && ![dict exists $::net_classes $net_name]) } {
      continue
    }
    if { $net_name == [$::gated getName] } {
      set ends predictor
    } else {
      set classes [dict keys [dict get $::net_classes $net_name]]
      set ends [expr { [llength $classes] == 1 ? [lindex $classes 0] : [side_of $net_name] }]
    }
    if { $ends != $side } {
      continue
    }
    set d [distance [location [driver_of [find_net $net_name]]] $place]
    if { $best_distance < 0 || $d < $best_distance } {
      set best $net_name
      set best_distance $d
    }
  }
  if { $best == {} } {
    utl::error FLW 979 "ECO: no $side reset net of polarity $polarity"
  }
  return [find_net $best]
}

# classes of the loads under each net of the tree
set net_classes {}
foreach load $tree_loads {
  lassign $load iterm net_name polarity class
  set net $net_name
  while { 1 } {
    dict set net_classes $net $class 1
    if { ![dict exists $tree_parent $net] } {
      break
    }
    set net [dict get $tree_parent $net]
  }
}

# A buffer whose loads are all on the other side moves as a whole; otherwise
# its loads are sorted one by one.
set moved_loads 0
proc sort_loads { net_name } {
  foreach iterm [[find_net $net_name] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set side [side_of $net_name]
    set polarity [dict get $::tree_polarity $net_name]
    if { [is_buffer $inst] && [dict exists $::tree_polarity [[pin_net $inst Y] getName]] } {
      set below [[pin_net $inst Y] getName]
      set classes [dict keys [dict get $::net_classes $below]]
      if { [llength $classes] == 1 && [lindex $classes 0] != $side } {
        reconnect $inst A [nearest_net [lindex $classes 0] $polarity [location $inst] $below]
        incr ::moved_loads
      } elseif { [llength $classes] > 1 || [lindex $classes 0] != $side } {
        sort_loads $below
      }
    } elseif { $inst != [driver_of $::gated] && [dict exists $::leaf_class "[$inst getName] [[$iterm getMTerm] getName]"] } {
      set class [dict get $::leaf_class "[$inst getName] [[$iterm getMTerm] getName]"]
      if { $class != $side } {
        reconnect $inst [[$iterm getMTerm] getName] [nearest_net $class $polarity [location $inst]]
        incr ::moved_loads
      }
    }
  }
}
set leaf_class {}
foreach load $tree_loads {
  lassign $load iterm net_name polarity class
  dict set leaf_class "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" $class
}
sort_loads [$reset_root getName]
sort_loads [$gated getName]
note "reset loads and branches moved to their side: $moved_loads"

# SCAN FLOPS
# A new flop takes the clock, scan enable and chain place of the nearest
# flop of its clock whose output feeds exactly one scan input.
proc clock_root { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return port
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return none
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]] } {
      return [module_of $driver]
    }
    set net [pin_net $driver A]
  }
}

proc chain_next { flop } {
  set loads {}
  set qn [[$flop findITerm QN] getNet]
  if { $qn == "NULL" } {
    return {}
  }
  foreach iterm [$qn getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend loads [$iterm getInst]
    }
  }
  return [expr { [llength $loads] == 1 ? [lindex $loads 0] : {} }]
}

proc scan_flop { name domain anchor { qn {} } } {
  set best {}
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [lsearch $::new_insts $inst] >= 0 } {
      continue
    }
    set d [distance [location $inst] $anchor]
    if { $best_distance >= 0 && $d >= $best_distance } {
      continue
    }
    if { [clock_root [pin_net $inst CLK]] != $domain || [chain_next $inst] == {} } {
      continue
    }
    set best $inst
    set best_distance $d
  }
  if { $best == {} } {
    utl::error FLW 977 "ECO: no chain place for $name"
  }
  set next [chain_next $best]
  if { $qn == {} } {
    set qn [new_net "eco_[string map {. _ \\ {} \[ _ \] _ \$ _} $name]_qn"]
  }
  set flop [new_cell $name $::cell_flop [location $best] [list CLK [pin_net $best CLK] SE [pin_net $best SE] \
    SI [pin_net $best QN] QN $qn]]
  reconnect $next SI $qn
  note "scan: $name after [$best getName], before [$next getName], clock [[pin_net $best CLK] getName]"
  return $flop
}

# PORT SIGNALS
# Logic never meets a port without a buffer. An input is taken from the net of
# its buffer tree nearest the new gates, behind the hold buffers that the
# branch there already has; an output from the net ahead of its buffer.
proc port_signal { port_name place { wanted 0 } } {
  set port [[ord::get_db_block] findBTerm $port_name]
  if { $port == "NULL" } {
    utl::error FLW 980 "ECO: port $port_name not found"
  }
  set net [$port getNet]
  set polarity 0
  if { [$port getIoType] == "OUTPUT" } {
    while { 1 } {
      set driver [driver_of $net]
      if { $driver == "NULL" || ![is_buffer $driver] } {
        break
      }
      set polarity [expr { $polarity ^ [is_inverter $driver] }]
      set net [pin_net $driver A]
      if { $polarity == 0 } {
        return $net
      }
    }
    utl::error FLW 981 "ECO: no buffered net ahead of output $port_name"
  }
  set best {}
  set best_distance -1
  set queue [list [list $net 0]]
  while { $queue != {} } {
    set queue [lassign $queue item]
    lassign $item net polarity
    if { $polarity == $wanted && [llength [$net getBTerms]] == 0 } {
      set d [distance [location [driver_of $net]] $place]
      if { $best_distance < 0 || $d < $best_distance } {
        set best $net
        set best_distance $d
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [is_buffer $inst] } {
        lappend queue [list [pin_net $inst Y] [expr { $polarity ^ [is_inverter $inst] }]]
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 982 "ECO: no buffered net of input $port_name"
  }
  return $best
}

# NAMED POINTS OF THE RELEASED NETLIST
proc flop { name } {
  set inst [find_inst $name]
  expect_master $inst SDFH*
  return $inst
}

set ctrl_flop [flop "u_axi.ctrl_predict_en\$_DFFE_PP_"]
set ctrl_logic [driver_of [pin_net $ctrl_flop D]]
expect_master $ctrl_logic AO221*
set status_flop [flop "u_axi.s_axi_rdata\\\[2\\\]\$_DFFE_PP_"]
set status_logic [driver_of [pin_net $status_flop D]]
expect_master $status_logic AO32*
set ready_flop [flop "u_id_table.ready_register\$_DFF_P_"]
set active_flop [flop "u_init.active\$_DFF_P_"]
set low_byte_2 [flop "u_axi.w_low_byte\\\[2\\\]\$_DFFE_PP_"]

set axi_anchor [location [flop "u_axi.status_clear_request\$_DFF_P_"]]
set status_anchor [location $status_flop]
set barrier_anchor [location $active_flop]
set ready_anchor [location $ready_flop]

# the AXI reset and its inverse near the read data
set axi_reset_gate NULL
foreach iterm [[find_net axi_reset_pin] getITerms] {
  if { ![$iterm isOutputSignal] } {
    set axi_reset_gate [$iterm getInst]
  }
}
expect_master $axi_reset_gate AO21*
set axi_polarity {}
proc walk_axi { net polarity } {
  dict set ::axi_polarity [$net getName] $polarity
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] && [is_buffer $inst] } {
      walk_axi [pin_net $inst Y] [expr { $polarity ^ [is_inverter $inst] }]
    }
  }
}
walk_axi [pin_net $axi_reset_gate Y] 1
set axi_reset_n {}
set best_distance -1
dict for {net_name polarity} $axi_polarity {
  set d [distance [location [driver_of [find_net $net_name]]] $status_anchor]
  if { $polarity == 0 && ($best_distance < 0 || $d < $best_distance) } {
    set axi_reset_n [find_net $net_name]
    set best_distance $d
  }
}
if { $axi_reset_n == {} } {
  utl::error FLW 978 "ECO: no inverted AXI reset net"
}

# REQUEST (axi_clk)
# The CTRL write's enable is taken from the predict_en register's logic,
# whose A1 input is the inverse of (write or reset) and C the AXI reset.
set request [scan_flop "u_axi.barrier_request\$_DFF_P_" [clock_root [pin_net $ctrl_flop CLK]] $axi_anchor]
reconnect $request D [gate eco_barrier_request_d NOR3x1_ASAP7_75t_R [location $ctrl_logic] \
  [list A [pin_net $ctrl_logic A1] B [pin_net $ctrl_logic C] C [pin_net $low_byte_2 QN]]]

# BARRIER STATE (clk)
set core_clock port
set request_prev [scan_flop "u_barrier.request_prev\$_DFF_P_" $core_clock $barrier_anchor]
set drain [scan_flop "u_barrier.drain\$_DFF_P_" $core_clock $barrier_anchor]
set clear [scan_flop $clear_flop_name $core_clock $barrier_anchor $clear_qn]
set refill [scan_flop "u_barrier.refill\$_DFF_P_" $core_clock $barrier_anchor]
set youngest {}
for { set bit 0 } { $bit < 6 } { incr bit } {
  lappend youngest [scan_flop "u_barrier.youngest\\\[$bit\\\]\$_DFFE_PP_" $core_clock $barrier_anchor]
}

set request_true [gate eco_barrier_request_true INVx3_ASAP7_75t_R $axi_anchor [list A [pin_net $request QN]]]
reconnect $request_prev D $request_true
set start_n [gate eco_barrier_start_n NAND2x1_ASAP7_75t_R $ready_anchor \
  [list A $request_true B [pin_net $request_prev QN]]]

# ready register: held low in the request cycle and the drain
set ready_d [pin_net $ready_flop D]
reconnect $ready_flop D [gate eco_barrier_ready_d AND3x1_ASAP7_75t_R $ready_anchor \
  [list A $ready_d B [pin_net $drain QN] C $start_n]]

# end of the drain: no lookup in the pipeline and the youngest on-path ID no longer outstanding
set stage_valid_n {}
foreach name {u_lookup_index.hash_valid u_lookup_index.read_valid u_lookup_compare.compare_valid \
    u_lookup_compare.select_valid u_lookup_select.pred_valid} {
  lappend stage_valid_n [pin_net [flop "$name\$_SDFF_PP0_"] QN]
}
set pipe_empty [gate eco_barrier_pipe_empty AND5x1_ASAP7_75t_R $barrier_anchor \
  [list A [lindex $stage_valid_n 0] B [lindex $stage_valid_n 1] C [lindex $stage_valid_n 2] \
    D [lindex $stage_valid_n 3] E [lindex $stage_valid_n 4]]]

set young_true {}
set oldest_n {}
set next_n {}
for { set bit 0 } { $bit < 6 } { incr bit } {
  set young_flop [lindex $youngest $bit]
  lappend young_true [gate eco_barrier_young_$bit INVx1_ASAP7_75t_R $barrier_anchor \
    [list A [pin_net $young_flop QN]]]
  lappend oldest_n [pin_net [flop "u_id_table.oldest\\\[$bit\\\]\$_DFF_P_"] QN]
  lappend next_n [pin_net [flop "u_id_table.next\\\[$bit\\\]\$_DFF_P_"] QN]
}

# An ID x is outstanding when oldest <= x < next, or, with next below oldest,
# when x >= oldest or x < next. Each compare a >= b is the carry of
# a + ~b + 1, and the flops give ~b on their QN.
proc at_least { prefix high low_n } {
  set carry [gate ${prefix}_0 OR2x2_ASAP7_75t_R $::barrier_anchor [list A [lindex $high 0] B [lindex $low_n 0]]]
  for { set bit 1 } { $bit < 6 } { incr bit } {
    set carry [gate ${prefix}_$bit MAJx2_ASAP7_75t_R $::barrier_anchor \
      [list A [lindex $high $bit] B [lindex $low_n $bit] C $carry]]
  }
  return $carry
}

set next_true {}
for { set bit 0 } { $bit < 6 } { incr bit } {
  lappend next_true [gate eco_barrier_next_$bit INVx1_ASAP7_75t_R $barrier_anchor [list A [lindex $next_n $bit]]]
}
set after_oldest [at_least eco_barrier_after_oldest $young_true $oldest_n]
set after_next [at_least eco_barrier_after_next $young_true $next_n]
set unwrapped [at_least eco_barrier_unwrapped $next_true $oldest_n]
set before_next [gate eco_barrier_before_next INVx1_ASAP7_75t_R $barrier_anchor [list A $after_next]]
set wrapped [gate eco_barrier_wrapped INVx1_ASAP7_75t_R $barrier_anchor [list A $unwrapped]]
set inside [gate eco_barrier_inside AND2x2_ASAP7_75t_R $barrier_anchor [list A $after_oldest B $before_next]]
set either [gate eco_barrier_either OR2x2_ASAP7_75t_R $barrier_anchor [list A $after_oldest B $before_next]]
set retired [gate eco_barrier_retired AOI22x1_ASAP7_75t_R $barrier_anchor \
  [list A1 $unwrapped A2 $inside B1 $wrapped B2 $either]]
set drained [gate eco_barrier_drained AND2x2_ASAP7_75t_R $barrier_anchor [list A $pipe_empty B $retired]]
set drained_n [gate eco_barrier_drained_n NAND2x1_ASAP7_75t_R $barrier_anchor [list A $pipe_empty B $retired]]

# phases, all cleared by the core reset (the ungated net at the gate)
set drain_true [gate eco_barrier_drain_true INVx1_ASAP7_75t_R $barrier_anchor [list A [pin_net $drain QN]]]
set start_free [gate eco_barrier_start_free AND4x1_ASAP7_75t_R $barrier_anchor \
  [list A $request_true B [pin_net $request_prev QN] C $clear_qn D [pin_net $refill QN]]]
set drain_next [gate eco_barrier_drain_next AO22x1_ASAP7_75t_R $barrier_anchor \
  [list A1 $drain_true A2 $drained_n B1 [pin_net $drain QN] B2 $start_free]]
reconnect $drain D [gate eco_barrier_drain_d AND2x2_ASAP7_75t_R $barrier_anchor [list A $cut B $drain_next]]
reconnect $clear D [gate eco_barrier_clear_d AND3x1_ASAP7_75t_R $barrier_anchor \
  [list A $cut B $drain_true C $drained]]
set refill_next [gate eco_barrier_refill_next OAI21x1_ASAP7_75t_R $barrier_anchor \
  [list A1 [pin_net $refill QN] A2 [pin_net $active_flop D] B $clear_qn]]
reconnect $refill D [gate eco_barrier_refill_d AND2x2_ASAP7_75t_R $barrier_anchor [list A $cut B $refill_next]]

# youngest on-path ID: the predictor reset, an accepted flush, an on-path
# prediction. flush_valid comes late, so it takes the last level of logic.
set predictor_reset [nearest_net predictor 1 $barrier_anchor]
set active_true [gate eco_barrier_active_true INVx1_ASAP7_75t_R $barrier_anchor [list A [pin_net $active_flop QN]]]
set flush_true [port_signal flush_valid $barrier_anchor 0]
set flush_false [port_signal flush_valid $barrier_anchor 1]
set on_path [gate eco_barrier_on_path AND2x2_ASAP7_75t_R $barrier_anchor \
  [list A [port_signal pred_valid $barrier_anchor] B [port_signal "pred_meta\[60\]" $barrier_anchor]]]
set off_path [gate eco_barrier_off_path INVx1_ASAP7_75t_R $barrier_anchor [list A $on_path]]
for { set bit 0 } { $bit < 6 } { incr bit } {
  set kept [gate eco_barrier_young_kept_$bit AO22x1_ASAP7_75t_R $barrier_anchor \
    [list A1 $on_path A2 [port_signal "pred_id\[$bit\]" $barrier_anchor] B1 $off_path B2 [lindex $young_true $bit]]]
  set flushed [gate eco_barrier_young_flushed_$bit AO22x1_ASAP7_75t_R $barrier_anchor \
    [list A1 $active_true A2 [port_signal "flush_id\[$bit\]" $barrier_anchor] B1 [pin_net $active_flop QN] B2 $kept]]
  reconnect [lindex $youngest $bit] D [gate eco_barrier_young_d_$bit AO221x1_ASAP7_75t_R $barrier_anchor \
    [list A1 $flush_true A2 $flushed B1 $flush_false B2 $kept C $predictor_reset]]
}

# STATUS[2]: barrier_busy, read as 0 in the core reset
set busy [gate eco_barrier_busy NAND3x1_ASAP7_75t_R $barrier_anchor \
  [list A [pin_net $drain QN] B $clear_qn C [pin_net $refill QN]]]
set word_n {}
for { set bit 0 } { $bit < 10 } { incr bit } {
  lappend word_n [pin_net [flop "u_axi.ar_word\\\[$bit\\\]\$_DFFE_PP_"] QN]
}
set upper_low [gate eco_status_upper_low AND4x1_ASAP7_75t_R $status_anchor \
  [list A [lindex $word_n 2] B [lindex $word_n 3] C [lindex $word_n 4] D [lindex $word_n 5]]]
set upper_high [gate eco_status_upper_high AND4x1_ASAP7_75t_R $status_anchor \
  [list A [lindex $word_n 6] B [lindex $word_n 7] C [lindex $word_n 8] D [lindex $word_n 9]]]
set word_1 [gate eco_status_word_1 INVx1_ASAP7_75t_R $status_anchor [list A [lindex $word_n 1]]]
set select [gate eco_status_select AND4x1_ASAP7_75t_R $status_anchor \
  [list A $upper_low B $upper_high C $word_1 D [lindex $word_n 0]]]
set busy_term [gate eco_status_busy AND4x1_ASAP7_75t_R $status_anchor \
  [list A $select B $busy C [nearest_net core 0 $status_anchor] D $axi_reset_n]]
set read_word [pin_net $status_logic A1]
reconnect $status_logic A1 [gate eco_status_word_2 OR2x2_ASAP7_75t_R $status_anchor [list A $read_word B $busy_term]]

note "new cells: [llength $new_insts]"

# PLACEMENT
# Fill comes out, every released cell is locked, and the new cells are
# legalized on the free sites nearest their anchors.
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
  note "place [$inst getName] [expr { [lindex [$inst getLocation] 0] / double($dbu) }] [expr { [lindex [$inst getLocation] 1] / double($dbu) }]"
}

# ROUTING
# The touched nets lose their wires and are routed again around the rest.
global_route -start_incremental
foreach net_name [dict keys $touched_nets] {
  set net [find_net $net_name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets rerouted: [dict size $touched_nets]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# PATHS THROUGH THE NEW NETS
# Estimated from the global route, for a first look; sign-off times the block.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_nets -quiet eco_*] -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -through [get_nets -quiet eco_*] -group_path_count 5 -format full_clock_expanded

close $edits
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
