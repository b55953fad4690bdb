source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARES_START).odb $::env(SPARES_START).sdc
source [file join [file dirname [file normalize [info script]]] tag_hits.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edits [open $::env(SPARES_EDITS) w]

proc note { text } {
  puts $::edits $text
}

proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# GROUP MIX
# cell, count and short name of every cell in a group besides its tie cell
set mix {
  NAND2xp5 2 nand2
  NOR2xp33 2 nor2
  INVx1 1 inv1
  INVx4 1 inv4
  BUFx2 1 buf2
  BUFx4 1 buf4
  AO21x1 2 ao21
  OA21x2 2 oa21
  AO22x1 1 ao22
  XOR2xp5 1 xor2
  HB1xp67 2 hold
  SDFHx1 1 flop
  TIEHIx1 1 tiehi
  TIELOx1 1 tielo
}
set flavour _ASAP7_75t_R
set tie_cell TIELOx1$flavour
set and_gates 0
foreach {cell count short} $mix {
  if { [regexp {^(NAND2|NOR2|AO21|OA21)} $cell] } {
    incr and_gates $count
  }
}

# QUERIES

proc is_clocked { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] == "BLOCK" || [regexp {^(DFF|SDF|DLL|ICG|DHL)} [$master getName]] }]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc centroid { points } {
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set count [llength $points]
  return [list [expr { round($x / double($count)) }] [expr { round($y / double($count)) }]]
}

proc distance { a b } {
  return [expr { hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) }]
}

# centres of the cells whose names match, clocked cells only if asked
proc cells_of { pattern { registers 1 } { except {} } } {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![regexp $pattern $name] || ($except != {} && [regexp $except $name]) } {
      continue
    }
    if { $registers && ![is_clocked $inst] } {
      continue
    }
    lappend points [centre $inst]
  }
  if { $points == {} } {
    utl::error FLW 990 "spares: no cells match $pattern"
  }
  return $points
}

# GRID
# Columns 37.8 um (700 sites) and rows 29.97 um (111 rows) apart, the first
# 24 um and 15 um inside the core, so that the outer columns fall in the west
# and east channels.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set pitch_x [expr { 700 * [$site getWidth] }]
set pitch_y [expr { 111 * [$site getHeight] }]
set groups {}
for { set x [expr { [$core xMin] + round(24.0 * $dbu) }] } { $x < [$core xMax] } { incr x $pitch_x } {
  for { set y [expr { [$core yMin] + round(15.0 * $dbu) }] } { $y < [$core yMax] } { incr y $pitch_y } {
    lappend groups [list grid [list $x $y]]
  }
}

# TAG-COMPARE HITS
set hits {}
foreach hit [tag_hits::find $block] {
  lassign $hit table inst
  lappend hits [centre $inst]
  note "hit T$table [$inst getName] [um [lindex [centre $inst] 0]] [um [lindex [centre $inst] 1]]"
}
if { [llength $hits] != 32 } {
  utl::error FLW 992 "spares: [llength $hits] tag-compare hits, not 32"
}

# Hits closer than the 20 um reach form one cluster, and each cluster gets
# one group for every eight hits, at the centroid of its hits.
set reach [expr { 20.0 * $dbu }]
set cluster_of {}
for { set i 0 } { $i < [llength $hits] } { incr i } {
  lappend cluster_of $i
}
set changed 1
while { $changed } {
  set changed 0
  for { set i 0 } { $i < [llength $hits] } { incr i } {
    for { set j 0 } { $j < [llength $hits] } { incr j } {
      if { [lindex $cluster_of $j] < [lindex $cluster_of $i]
           && [distance [lindex $hits $i] [lindex $hits $j]] < $reach } {
        lset cluster_of $i [lindex $cluster_of $j]
        set changed 1
      }
    }
  }
}
foreach cluster [lsort -integer -unique $cluster_of] {
  set members {}
  for { set i 0 } { $i < [llength $hits] } { incr i } {
    if { [lindex $cluster_of $i] == $cluster } {
      lappend members [lindex $hits $i]
    }
  }
  set members [lsort -integer -index 1 $members]
  set parts [expr { ([llength $members] + $and_gates - 1) / $and_gates }]
  set size [expr { ([llength $members] + $parts - 1) / $parts }]
  for { set part 0 } { $part < $parts } { incr part } {
    lappend groups [list tag [centroid [lrange $members [expr { $part * $size }] \
      [expr { ($part + 1) * $size - 1 }]]]]
  }
}

# CONTROL LOGIC
# The ID table's per-ID records are storage spread over the north half, which
# the grid covers; its pointers, live and written bits and flush stage are
# the control logic.
lappend groups [list axi [centroid [cells_of {^(u_axi|u_clk_div)\.}]]]
lappend groups [list id_table [centroid [cells_of {^u_id_table\.} 1 {^u_id_table\.gen_record}]]]
lappend groups [list barrier [centroid [concat [cells_of {^u_barrier\.}] [cells_of {^eco_barrier_} 0]]]]

# FREE SITES
# The fill comes out, and the router follows every edit from here on.
remove_fillers
global_route -start_incremental

# NEW CELLS
# Every cell starts at its group's anchor, and detailed placement finds it the
# nearest free site. Inputs are tied low: the flop's scan enable must be low,
# one value lets one tie cell serve the group, and no spare output toggles.
set new_insts {}
set new_names {}
set tie_nets {}

proc new_spare { name cell anchor } {
  set master [[ord::get_db] findMaster $cell]
  if { $master == "NULL" } {
    utl::error FLW 993 "spares: cell $cell not found"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr { [lindex $anchor 0] - [$master getWidth] / 2 }] \
    [expr { [lindex $anchor 1] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  dict set ::new_names $name 1
  return $inst
}

set index 0
foreach group $groups {
  lassign $group kind anchor
  set name [format g%02d $index]
  incr index
  note "group $name $kind [um [lindex $anchor 0]] [um [lindex $anchor 1]]"

  set tie [new_spare spare_${name}_tie $tie_cell $anchor]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  lappend tie_nets $tie_net

  foreach {cell count short} $mix {
    for { set k 0 } { $k < $count } { incr k } {
      set inst [new_spare spare_${name}_${short}_$k $cell$flavour $anchor]
      foreach iterm [$inst getITerms] {
        if { [$iterm getIoType] == "INPUT" } {
          $iterm connect $tie_net
        }
      }
    }
  }
}
note "new cells: [llength $new_insts]"
note "tie nets: [llength $tie_nets]"

# PLACEMENT
# Every released cell is locked while the new ones are legalized.
set released {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] } {
    dict set released [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $released $name] } {
    lassign [dict get $released $name] status location master
    $inst setPlacementStatus $status
    if { [$inst getLocation] != $location || [[$inst getMaster] getName] != $master } {
      incr moved
    }
  }
}
if { $moved > 0 } {
  utl::error FLW 994 "spares: $moved released cells moved or resized"
}
check_placement -verbose

foreach inst $new_insts {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  regexp {^spare_(g\d+)_} [$inst getName] -> group
  note "spare [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $group"
}

# ROUTING
# Only the tie nets are new; the router moves what else it must.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spares_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

close $edits
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
