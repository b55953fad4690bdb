# SCAN CHAINS
# Sixteen chains are stitched by location after the first global placement.
# Every chain link is a hold path, and it needs no hold buffer only where the
# two flops are clocked from one branch of the tree. A chain therefore takes
# the flops of one clock gate after another, each gate's flops in a nearest
# neighbour walk, and the gates in a serpentine over the die. Flops on the
# ungated clock form one group per 16 um tile. The walk is cut into sixteen
# chains of equal length. Chains invert, because SDFH has only QN.
#
# The flops on axi_clk lead one chain, the one whose part of the walk lies
# nearest to them, followed by a single lockup latch on their clock, since the
# core flops behind it are clocked earlier.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set tile [expr { round(16.0 * $dbu) }]

# scan flops, by domain and clock net
set axi_names {}
foreach register [all_registers -clock axi_clk -cells] {
  dict set axi_names [[sta::sta_to_db_inst $register] getName] 1
}
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [expr { $clock_net == "NULL" ? {} : [$clock_net getName] }]
  set flop [list $inst $x $y $clock_name]
  if { [dict exists $axi_names [$inst getName]] } {
    lappend axi_flops $flop
  } else {
    lappend core_flops $flop
  }
}
set flop_count [expr { [llength $core_flops] + [llength $axi_flops] }]
if { [llength $core_flops] < $chain_count } {
  utl::error FLW 960 "only [llength $core_flops] core scan flops"
}

proc nearest_first { flops x y } {
  # orders flops by always stepping to the nearest one left
  set ordered {}
  while { $flops != {} } {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr { abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    set flops [lreplace $flops $best $best]
    lassign $flop inst x y
  }
  return $ordered
}

proc serpentine_walk { flops tile } {
  # groups by clock net, the ungated one split into tiles
  set groups {}
  foreach flop $flops {
    lassign $flop inst x y clock_name
    set net [[ord::get_db_block] findNet $clock_name]
    if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
      set clock_name "$clock_name [expr { $x / $tile }] [expr { $y / $tile }]"
    }
    dict lappend groups $clock_name $flop
  }

  # groups by their centre, in rows of one tile from the south, west to east
  # and back
  set keys {}
  dict for {name members} $groups {
    set x_sum 0
    set y_sum 0
    foreach flop $members {
      incr x_sum [lindex $flop 1]
      incr y_sum [lindex $flop 2]
    }
    set row [expr { $y_sum / [llength $members] / $tile }]
    set x [expr { $x_sum / [llength $members] }]
    lappend keys [list $name [expr { $row * 1000000000 + ($row % 2 ? 999999999 - $x : $x) }]]
  }

  set walk {}
  set x 0
  set y 0
  foreach key [lsort -integer -index 1 $keys] {
    set ordered [nearest_first [dict get $groups [lindex $key 0]] $x $y]
    lappend walk {*}$ordered
    lassign [lindex $ordered end] inst x y
  }
  return $walk
}

set walk [serpentine_walk $core_flops $tile]
set axi_walk [serpentine_walk $axi_flops $tile]

# the chain nearest to the axi_clk flops takes them, and as many fewer core flops
set axi_chain 0
if { $axi_walk != {} } {
  set x_sum 0
  set y_sum 0
  foreach flop $axi_walk {
    incr x_sum [lindex $flop 1]
    incr y_sum [lindex $flop 2]
  }
  set axi_x [expr { $x_sum / [llength $axi_walk] }]
  set axi_y [expr { $y_sum / [llength $axi_walk] }]
  set best_distance -1
  set position 0
  foreach flop $walk {
    set distance [expr { abs([lindex $flop 1] - $axi_x) + abs([lindex $flop 2] - $axi_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best_distance $distance
      set axi_chain [expr { $position * $chain_count / [llength $walk] }]
    }
    incr position
  }
}

set chains {}
set first 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end [expr { ($chain + 1) * $flop_count / $chain_count }]
  if { $chain >= $axi_chain } {
    set end [expr { $end - [llength $axi_walk] }]
  }
  set core_part {}
  foreach flop [lrange $walk $first [expr { $end - 1 }]] {
    lappend core_part [lindex $flop 0]
  }
  set axi_part {}
  if { $chain == $axi_chain } {
    foreach flop $axi_walk {
      lappend axi_part [lindex $flop 0]
    }
  }
  lappend chains [list $axi_part $core_part]
  set first $end
}

proc driven_by_port { inst } {
  set net [[$inst findITerm D] getNet]
  return [expr { $net != "NULL" && [llength [$net getBTerms]] > 0 }]
}

proc connect_si { inst net } {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

# Nets never take the name of an instance, which netlist readers refuse.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] axi_part core_part

  # a synchronizer's first stage never ends a chain
  set ordered [concat $axi_part $core_part]
  if { [llength $core_part] > 1 && [driven_by_port [lindex $ordered end]] } {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 961 "scan ports of chain $chain not found"
  }
  set previous [$scan_in getNet]
  set position 0
  foreach inst $ordered {
    connect_si $inst $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    incr position

    # lockup latch where the chain leaves the axi_clk flops
    if { $position == [llength $axi_part] && [llength $core_part] > 0 } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_net_$chain"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
  }

  # the tie that held the port low gives way to the chain
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tied != "NULL" && [llength [$tied getBTerms]] == 0 } {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 } {
        odb::dbInst_destroy $driver
      }
    }
  }
}
utl::info FLW 962 "stitched $flop_count flops into $chain_count chains with $lockups lockup latches"

# SCAN ENABLE TREE
# Each 8 um tile of scan enable loads gets a leaf buffer at their centre, and
# each 32 um tile of leaves a trunk buffer driven by the port. They are
# dont_touch so that placement does not strip them as synthesis buffers.
set scan_enable [$block findNet scan_en]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]

proc build_level { block net master tile prefix } {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr { round($tile * $dbu) }]
  set groups {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr { $x / $step }],[expr { $y / $step }]" $iterm
  }
  set buffers {}
  set index 0
  dict for {key iterms} $groups {
    set x_sum 0
    set y_sum 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set buffer_net [odb::dbNet_create $block "${prefix}_net_$index"]
    $buffer setLocation [expr { $x_sum / [llength $iterms] }] [expr { $y_sum / [llength $iterms] }]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $pin] connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

set leaves [build_level $block $scan_enable $leaf_master 8.0 scan_en_leaf]
set trunks [build_level $block $scan_enable $trunk_master 32.0 scan_en_trunk]
foreach buffer [concat $leaves $trunks] {
  $buffer setDoNotTouch 1
}
utl::info FLW 963 "scan_en tree: [llength $trunks] trunk and [llength $leaves] leaf buffers"
