# SCAN CHAINS
# Sixteen chains are stitched by location after the first global placement.
# Chain i takes the i-th band of flops from the south and runs from scan_in[i]
# on the east edge west along the band's upper half and back east along its
# lower half to scan_out[i]. Flops on axi_clk lead their chain, and a lockup
# latch on their clock follows the last of them, since the core flops behind
# it are clocked earlier. Chains invert, because SDFH has only QN.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# scan flops, by domain
set axi_names {}
foreach register [all_registers -clock axi_clk -cells] {
  dict set axi_names [[sta::sta_to_db_inst $register] getName] 1
}
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set axi [dict exists $axi_names [$inst getName]]
    lappend flops [list $inst $x $y $axi]
  }
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 960 "only $flop_count scan flops"
}

# bands of equal count from south to north
set by_height [lsort -integer -index 2 $flops]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $flop_count / $chain_count }]
  set last [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]
  set band [lrange $by_height $first $last]
  set half [expr { [llength $band] / 2 }]
  set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr { $half - 1 }]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]

  set axi_part {}
  set core_part {}
  foreach flop [concat $upper $lower] {
    if { [lindex $flop 3] } {
      lappend axi_part [lindex $flop 0]
    } else {
      lappend core_part [lindex $flop 0]
    }
  }
  lappend chains [list $axi_part $core_part]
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
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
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
      set previous [odb::dbNet_create $block "scan_lockup_$chain"]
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
    set buffer_net [odb::dbNet_create $block "${prefix}_$index"]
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
