source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_START).odb $::env(METAL_START).sdc
source $::env(METAL_ROUTE)
source [file join [file dirname [file normalize [info script]]] tag_hits.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edits [open $::env(METAL_EDITS) w]
set touched_nets {}

# QUERIES

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 960 "metal ECO: instance $name not found"
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 961 "metal ECO: [$inst getName]/$pin is not connected"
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
    utl::error FLW 962 "metal ECO: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

proc note { text } {
  puts $::edits $text
  puts "metal ECO: $text"
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# the net and the nets that buffers and inverters pass it to
proc through_buffers { net } {
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] && $i < 16 } { incr i } {
    foreach iterm [loads_of [lindex $nets $i]] {
      set inst [$iterm getInst]
      if { [regexp {^(INV|BUF)} [[$inst getMaster] getName]] } {
        lappend nets [pin_net $inst Y]
      }
    }
  }
  return $nets
}

proc is_clocked { inst } {
  return [expr { [$inst findITerm CLK] != "NULL" }]
}

# EDITS
# Every pin that changes net is noted with its old and new net, and both nets
# are routed again.

proc touch { net } {
  dict set ::touched_nets [$net getName] 1
}

proc reconnect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  note "pin [$inst getName]/$pin: [expr { $old == "NULL" ? "open" : [$old getName] }] -> [$net getName]"
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    utl::error FLW 963 "metal ECO: net $name exists"
  }
  touch $net
  return $net
}

# SPARES
# A spare is unused while every input is on its group's tie net and no output
# drives a net. The nearest unused spare of a kind is taken, and its inputs
# leave the tie net only where the edit connects them.
set spares {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && $kind != "tie" } {
    dict lappend spares $kind $inst
  }
}
set used {}

# Spares whose moved pins have no access point while every other net keeps
# its wire (DRT-0073 in the scratch session), found in the first runs of this
# ECO. They are left for a fix that may move neighbouring wires.
set shut_in {spare_g26_ao22_0 spare_g26_oa21_0}
foreach name $shut_in {
  dict set used $name 1
}

proc is_tie_net { net } {
  set driver [driver_of $net]
  return [expr { $driver != "NULL" && [string match TIE* [[$driver getMaster] getName]] }]
}

proc unused { inst } {
  if { [dict exists $::used [$inst getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![is_tie_net [$iterm getNet]] } {
      return 0
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

proc take_spare { kinds place why { reach {} } } {
  set best NULL
  foreach kind $kinds {
    foreach inst [dict get $::spares $kind] {
      if { [unused $inst] && ($best == "NULL" || [distance [centre $inst] $place] < [distance [centre $best] $place]) } {
        set best $inst
      }
    }
  }
  if { $best == "NULL" || ($reach != {} && [distance [centre $best] $place] > $reach * $::dbu) } {
    if { $reach != {} } {
      return NULL
    }
    utl::error FLW 964 "metal ECO: no unused spare of kind $kinds"
  }
  dict set ::used [$best getName] 1
  $best setDoNotTouch 0
  note "spare [$best getName] [[$best getMaster] getName] at [um [lindex [centre $best] 0]] [um [lindex [centre $best] 1]] for $why, [um [distance [centre $best] $place]] um from its anchor"
  return $best
}

# the tie net of the group of a spare, for inputs that stay constant
proc tie_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [is_tie_net [$iterm getNet]] } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 965 "metal ECO: [$inst getName] has no input on a tie net"
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getMTerm] getName]
    }
  }
}

# A gate of two AND-ed inputs on an AO21 (B stays low), an OA21 (A2 stays
# low) or an AO22 (B1 and B2 stay low).
proc and_pins { inst } {
  switch -glob [[$inst getMaster] getName] {
    AO21* { return {A1 A2} }
    OA21* { return {A1 B} }
    AO22* { return {A1 A2} }
  }
  utl::error FLW 966 "metal ECO: [$inst getName] is no AND-capable spare"
}

# CONTROL REGISTER
# The CTRL flops' next state is AO221(A1 = !E, A2 = Q, B1 = data, B2 = E,
# C = axi_rst), where E is the write enable OR the AXI reset. The new bit
# uses the same E and !E, the held write data bit 3 from its flop's QN, and
# the AXI reset from the AO221's C input.
set predict_en [find_inst {u_axi.ctrl_predict_en$_DFFE_PP_}]
set ctrl_next [driver_of [pin_net $predict_en D]]
expect_master $ctrl_next AO221*
set write_or_reset [pin_net $ctrl_next B2]
set write_or_reset_n [pin_net $ctrl_next A1]
set axi_reset [pin_net $ctrl_next C]
set data_3 [find_inst {u_axi.w_low_byte[3]$_DFFE_PP_}]
set data_3_n [pin_net $data_3 QN]
set ctrl_place [centre $predict_en]

note "AXI reset: [$axi_reset getName]"

set flop [take_spare flop $ctrl_place "the base_only register"]
set base_only_n [new_net eco_base_only_qn]
reconnect $flop QN $base_only_n

set mux [take_spare ao22 $ctrl_place "the CTRL write multiplexer"]
set mux_n [new_net eco_base_only_mux_n]
reconnect $mux A1 $write_or_reset
reconnect $mux A2 $data_3_n
reconnect $mux B1 $write_or_reset_n
reconnect $mux B2 $base_only_n
reconnect $mux Y $mux_n

set clear [take_spare nor2 $ctrl_place "the AXI reset clear"]
set next_state [new_net eco_base_only_d]
reconnect $clear A $axi_reset
reconnect $clear B $mux_n
reconnect $clear Y $next_state
reconnect $flop D $next_state

# CLOCK AND SCAN
# The flop joins the axi_clk leaf whose driver is nearest to it, and the scan
# enable of the CTRL flops. The axi_clk leaves are the siblings of the CTRL
# flops' leaf. The flop goes into the scan chain between two flops of that
# leaf, nearest to it.
set flop_place [centre $flop]
set ctrl_leaf [pin_net $predict_en CLK]
set clock_leaf NULL
foreach iterm [loads_of [pin_net [driver_of $ctrl_leaf] A]] {
  set leaf [[[$iterm getInst] findITerm Y] getNet]
  if { $leaf != "NULL" && ($clock_leaf == "NULL"
       || [distance [centre [driver_of $leaf]] $flop_place] < [distance [centre [driver_of $clock_leaf]] $flop_place]) } {
    set clock_leaf $leaf
  }
}
note "axi_clk leaf: [$clock_leaf getName], driver [um [distance [centre [driver_of $clock_leaf]] $flop_place]] um from the flop"
reconnect $flop CLK $clock_leaf
reconnect $flop SE [pin_net $predict_en SE]

set link_from NULL
foreach iterm [$clock_leaf getITerms] {
  set inst [$iterm getInst]
  if { [[$iterm getMTerm] getName] != "CLK" || ![is_clocked $inst] || [$inst findITerm QN] == "NULL" } {
    continue
  }
  set link [pin_net $inst QN]
  foreach load [$link getITerms] {
    set next [$load getInst]
    if { [[$load getMTerm] getName] == "SI" && [pin_net $next CLK] == $clock_leaf
         && ($link_from == "NULL" || [distance [centre $inst] $flop_place] < [distance [centre $link_from] $flop_place]) } {
      set link_from $inst
      set link_to $next
    }
  }
}
if { $link_from == "NULL" } {
  utl::error FLW 969 "metal ECO: no scan link between AXI flops of [$clock_leaf getName]"
}
note "scan: [$link_from getName] -> [$flop getName] -> [$link_to getName]"
reconnect $flop SI [pin_net $link_from QN]
reconnect $link_to SI $base_only_n

# READ-BACK
# s_axi_rdata[3] takes AO32(A1 = data, A2 = A3 = enable, B1 = Q, B2 = !enable).
# Its data term gains base_only AND NOT axi_rst AND the CTRL address, which
# is the AND2 that bits 0 and 1 share beside the enable flops' terms.
set rdata_3 [find_inst {u_axi.s_axi_rdata[3]$_DFFE_PP_}]
set rdata_next [driver_of [pin_net $rdata_3 D]]
expect_master $rdata_next AO32*
set read_data [pin_net $rdata_next A1]
set ctrl_address NULL
foreach net [through_buffers [pin_net $predict_en QN]] {
  foreach iterm [loads_of $net] {
    set term [$iterm getInst]
    if { [string match AO221* [[$term getMaster] getName]] && [[$iterm getMTerm] getName] == "A1" } {
      set ctrl_address [pin_net $term A2]
    }
  }
}
if { $ctrl_address == "NULL" } {
  utl::error FLW 970 "metal ECO: the CTRL read address term was not found"
}
expect_master [driver_of $ctrl_address] AND2*
note "CTRL read address: [$ctrl_address getName]"

set read_base [take_spare nor2 $ctrl_place "base_only AND NOT axi_rst"]
set read_base_y [new_net eco_ctrl_read_base]
reconnect $read_base A $axi_reset
reconnect $read_base B $base_only_n
reconnect $read_base Y $read_base_y

set read_bit [take_spare ao21 [centre $rdata_next] "the CTRL read term of bit 3"]
set read_bit_y [new_net eco_ctrl_read_bit3]
reconnect $read_bit A1 $read_base_y
reconnect $read_bit A2 $ctrl_address
reconnect $read_bit B $read_data
reconnect $read_bit Y $read_bit_y
reconnect $rdata_next A1 $read_bit_y

# TAG HITS
# Each hit is an AND of partial compares, each read by that gate alone, so
# the partial compare with the fewest bits is masked.
proc bit_count { value } {
  set count 0
  while { $value } {
    incr count [expr { $value & 1 }]
    set value [expr { $value >> 1 }]
  }
  return $count
}

set hits {}
foreach hit [tag_hits::find $block] {
  lassign $hit table inst
  set full [expr { 0x1ff << (9 * ($table - 1)) }]
  set best {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set mask [expr { [tag_hits::net_mask [$iterm getNet]] & $full }]
    if { $mask != 0 && [llength [[$iterm getNet] getITerms]] == 2
         && ($best == {} || [bit_count $mask] < [lindex $best 1]) } {
      set best [list [[$iterm getMTerm] getName] [bit_count $mask]]
    }
  }
  expect_master $inst AND*
  if { $best == {} } {
    utl::error FLW 972 "metal ECO: hit [$inst getName] has no partial compare of its own"
  }
  lappend hits [list $table $inst [lindex $best 0]]
}
if { [llength $hits] != 32 } {
  utl::error FLW 973 "metal ECO: [llength $hits] tag-compare hits, not 32"
}

# Each mask takes the nearest AO21 or OA21 within 15 um, else the nearest
# AND-capable spare. An OA21 with A1 and A2 both on the partial compare needs
# a jumper between the two pins beside B, which broke the M2 end-of-line
# rules in one run, so A2 stays low on the tie net as an AO21's B does.
set masks {}
foreach hit [lsort -index 1 $hits] {
  lassign $hit table root pin
  set why "the hit of T$table at [$root getName]/$pin"
  set gate [take_spare {ao21 oa21} [centre $root] $why 15]
  if { $gate == "NULL" } {
    set gate [take_spare {ao21 oa21 ao22} [centre $root] $why]
  }
  regexp {^spare_(g\d+)_} [$gate getName] -> group
  dict lappend masks $group [list $gate $root $pin]
}

set trunk_buffer [take_spare buf4 $flop_place "the base_only trunk"]
set trunk [new_net eco_base_only_trunk]
reconnect $trunk_buffer A $base_only_n
reconnect $trunk_buffer Y $trunk

dict for {group members} $masks {
  set place [centre [lindex $members 0 0]]
  set buffer [take_spare buf2 $place "the base_only leaf of $group"]
  set leaf [new_net eco_base_only_$group]
  reconnect $buffer A $trunk
  reconnect $buffer Y $leaf
  foreach member $members {
    lassign $member gate root pin
    set partial [pin_net $root $pin]
    set masked [new_net eco_tag_mask_[$root getName]]
    lassign [and_pins $gate] first second
    reconnect $gate $first $partial
    reconnect $gate $second $leaf
    reconnect $gate [output_pin $gate] $masked
    reconnect $root $pin $masked
  }
}

# FLUSH TRUNK
# flush_valid passes two buffers of release 1.0's hold repair on its way to
# the split, which the released timing does not need for hold. The split
# takes the trunk directly, and the buffers' inputs go to a tie net.
set flush_port [$block findBTerm flush_valid]
set port_loads [loads_of [$flush_port getNet]]
if { [llength $port_loads] != 1 } {
  utl::error FLW 974 "metal ECO: flush_valid has [llength $port_loads] loads at its port, not one buffer"
}
set hold_in [pin_net [[lindex $port_loads 0] getInst] Y]
set hold_loads [loads_of $hold_in]
set first_hold [[lindex $hold_loads 0] getInst]
if { [llength $hold_loads] != 1 || ![string match {hold*} [$first_hold getName]] } {
  utl::error FLW 974 "metal ECO: the flush_valid trunk has no single hold buffer behind its port buffer"
}
set middle [pin_net $first_hold Y]
set second_hold [[lindex [loads_of $middle] 0] getInst]
if { [llength [loads_of $middle]] != 1 || ![string match {hold*} [$second_hold getName]] } {
  utl::error FLW 975 "metal ECO: the flush_valid trunk has no second hold buffer"
}
set split_net [pin_net $second_hold Y]
note "flush trunk: [$hold_in getName] -> [$first_hold getName] -> [$middle getName] -> [$second_hold getName] -> [$split_net getName]"

# The nearest group's tie net takes the two inputs. A free tie cell would
# connect a cell that connected nothing before, which counts as an added cell.
set flush_tie NULL
foreach inst [$block getInsts] {
  if { [regexp {^spare_g\d+_tie$} [$inst getName]] && ($flush_tie == "NULL"
       || [distance [centre $inst] [centre $first_hold]] < [distance [centre [driver_of $flush_tie]] [centre $first_hold]]) } {
    set flush_tie [pin_net $inst L]
  }
}
$flush_tie setDoNotTouch 0
note "flush hold tie: [$flush_tie getName], [um [distance [centre [driver_of $flush_tie]] [centre $first_hold]]] um from [$first_hold getName]"
reconnect $first_hold A $flush_tie
reconnect $second_hold A $flush_tie
foreach {inst net} [list $first_hold $middle $second_hold $split_net] {
  [$inst findITerm Y] disconnect
  note "pin [$inst getName]/Y: [$net getName] -> open"
}
touch $hold_in
foreach iterm [loads_of $split_net] {
  note "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [$split_net getName] -> [$hold_in getName]"
}
set removed_nets [list [$split_net getName] [$middle getName]]
dict unset touched_nets [$split_net getName]
dict unset touched_nets [$middle getName]
metal_route::join_nets $hold_in $split_net
metal_route::remove_net $middle

note "spares used: [dict size $used]"
note "nets touched: [dict size $touched_nets]"

# PIN ACCESS
# A moved spare pin may lie under the M1 and M2 wire of nets that the
# scratch session holds, which leaves it no access point (DRT-0073 in the
# first runs). Those nets are freed: routed again below M5, with their wire
# from M5 up kept. Clock, scan enable and rule nets and nets of more than six
# pins stay held, since a longer route below M5 broke the slew limit on a
# net of eight loads in one run.
set margin [expr { round(0.1 * $dbu) }]
set access {}
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  if { [lsearch -exact $shut_in $name] >= 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [is_tie_net [$iterm getNet]] || [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach box [metal_route::pin_boxes $iterm] {
      lassign $box layer x1 y1 x2 y2
      lappend access [list [expr { $x1 - $margin }] [expr { $y1 - $margin }] [expr { $x2 + $margin }] [expr { $y2 + $margin }]]
    }
  }
}
set tile [expr { 5 * $dbu }]
set near {}
foreach box $access {
  lassign $box x1 y1 x2 y2
  dict set near [expr { $x1 / $tile }],[expr { $y1 / $tile }] 1
}
set candidates {}
foreach inst [$block getInsts] {
  lassign [centre $inst] x y
  set found 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if { [dict exists $near [expr { $x / $tile + $dx }],[expr { $y / $tile + $dy }]] } {
        set found 1
      }
    }
  }
  if { $found } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && ![dict exists $touched_nets [$net getName]]
           && [llength [$net getBTerms]] == 0 && [$net getSigType] == "SIGNAL" && [$net getNonDefaultRule] == "NULL"
           && [llength [$net getITerms]] <= 6 && ![regexp {^(clknet|scan_en)} [$net getName]] } {
        dict set candidates [$net getName] $net
      }
    }
  }
}
set freed {}
dict for {name net} $candidates {
  foreach element [metal_route::elements $net] {
    foreach shape [metal_route::element_boxes $element] {
      lassign $shape layer x1 y1 x2 y2
      if { $layer ni {M1 V1 M2} } {
        continue
      }
      foreach box $access {
        lassign $box bx1 by1 bx2 by2
        if { $x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2 } {
          dict set freed $name 1
        }
      }
    }
  }
}
note "nets freed for pin access: [dict size $freed] ([join [dict keys $freed] {, }])"

# ROUTING
# Only the touched nets are routed, on M2 to M4, while every other net keeps
# its wire. A net with wire on M5 and above keeps it, and only its new pins
# are joined below M5.
set results [metal_route::route_nets [dict keys $touched_nets] -work $::env(METAL_ROUTE_WORK) \
  -threads $::env(NUM_CORES) -bottom_layer $::env(MIN_ROUTING_LAYER) -free [dict keys $freed]]
set counts [metal_route::report $results $::env(REPORTS_DIR)/metal_route.rpt]
set changed [open $::env(METAL_CHANGED) w]
puts $changed [join [concat [dict keys $touched_nets] [metal_route::moved_neighbours $results] [dict keys $freed] \
  $removed_nets] \n]
close $changed
note "nets by routing status: $counts"
foreach status {failed blocked} {
  if { [dict exists $counts $status] } {
    utl::error FLW 976 "metal ECO: [dict get $counts $status] nets $status, see metal_route.rpt"
  }
}
foreach name [metal_route::moved_neighbours $results] {
  note "neighbour moved: $name"
}

global_connect
check_placement

close $edits
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
