namespace eval metal_route {
  variable script [file normalize [info script]]
  variable opcodes {0 path 1 junction 2 short 3 virtual 4 point 5 point_ext 6 via 7 tech_via 8 rect 9 iterm
    10 bterm 11 rule 12 end}
  variable via_boxes {}
  variable anchors 0
  variable anchor_points {}
  variable frozen_layers {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
}

# WIRE ELEMENTS
# A net's wire is handled as a list of elements, each written back as a path
# of its own:
#   seg LAYER X1 Y1 X2 Y2 EXT1 EXT2 RULE TYPE
#   via BOTTOM TOP X Y NAME KIND RULE TYPE
#   rect LAYER X Y DX1 DY1 DX2 DY2 RULE TYPE
# RULE is the net's non-default rule where the path follows it.

proc metal_route::elements { net } {
  variable opcodes
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set result {}
  set layer {}
  set point {}
  set extension {}
  set rule {}
  set type ROUTED
  while { 1 } {
    set op [dict get $opcodes [$decoder next]]
    switch $op {
      end {
        break
      }
      path - junction - short - virtual {
        set layer [[$decoder getLayer] getName]
        set type [$decoder getWireType]
        set point {}
        set extension {}
        if { $op == "junction" || $op == "short" } {
          set point [$wire getCoord [$decoder getJunctionValue]]
        }
        set rule {}
      }
      point - point_ext {
        if { $op == "point" } {
          set next [$decoder getPoint]
          set next_extension {}
        } else {
          lassign [$decoder getPoint_ext] x y next_extension
          set next [list $x $y]
        }
        if { $point != {} } {
          lappend result [list seg $layer {*}$point {*}$next $extension $next_extension $rule $type]
        }
        set point $next
        set extension $next_extension
      }
      via - tech_via {
        if { $op == "via" } {
          set via [$decoder getVia]
          set kind block
        } else {
          set via [$decoder getTechVia]
          set kind tech
        }
        lappend result [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$point \
          [$via getName] $kind $rule $type]
        set layer [[$decoder getLayer] getName]
        set extension {}
      }
      rect {
        lappend result [list rect $layer {*}$point {*}[$decoder getRect] $rule $type]
      }
      rule {
        set rule [[[$decoder getRule] getNonDefaultRule] getName]
      }
    }
  }
  return $result
}

proc metal_route::new_path { encoder layer type rule } {
  if { $rule != {} } {
    $encoder newPath $layer $type [[[ord::get_db_block] findNonDefaultRule $rule] getLayerRule $layer]
  } else {
    $encoder newPath $layer $type
  }
}

proc metal_route::encode { net elements } {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { $elements == {} } {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    switch [lindex $element 0] {
      seg {
        lassign $element - layer x1 y1 x2 y2 extension1 extension2 rule type
        new_path $encoder [$tech findLayer $layer] $type $rule
        if { $extension1 != {} } {
          $encoder addPoint $x1 $y1 $extension1
        } else {
          $encoder addPoint $x1 $y1
        }
        if { $extension2 != {} } {
          $encoder addPoint $x2 $y2 $extension2
        } else {
          $encoder addPoint $x2 $y2
        }
      }
      via {
        lassign $element - bottom top x y name kind rule type
        new_path $encoder [$tech findLayer $bottom] $type $rule
        $encoder addPoint $x $y
        if { $kind == "tech" } {
          $encoder addTechVia [$tech findVia $name]
        } else {
          $encoder addVia [$block findVia $name]
        }
      }
      rect {
        lassign $element - layer x y dx1 dy1 dx2 dy2 rule type
        new_path $encoder [$tech findLayer $layer] $type $rule
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

proc metal_route::element_layers { element } {
  if { [lindex $element 0] == "via" } {
    return [via_layers [lindex $element 5] [lindex $element 6]]
  }
  return [list [lindex $element 1]]
}

proc metal_route::wire_layers { net } {
  set layers {}
  foreach element [elements $net] {
    foreach layer [element_layers $element] {
      dict set layers $layer 1
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

# SHAPES

proc metal_route::via_shapes { name kind } {
  variable via_boxes
  if { ![dict exists $via_boxes $name] } {
    set block [ord::get_db_block]
    if { $kind == "tech" } {
      set via [[[ord::get_db] getTech] findVia $name]
    } else {
      set via [$block findVia $name]
    }
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set via_boxes $name $boxes
  }
  return [dict get $via_boxes $name]
}

proc metal_route::via_layers { name kind } {
  set layers {}
  foreach box [via_shapes $name $kind] {
    dict set layers [lindex $box 0] 1
  }
  return [dict keys $layers]
}

proc metal_route::wire_width { layer rule } {
  set tech [[ord::get_db] getTech]
  set tech_layer [$tech findLayer $layer]
  if { $rule != {} } {
    set ndr [[ord::get_db_block] findNonDefaultRule $rule]
    if { $ndr != "NULL" } {
      set layer_rule [$ndr getLayerRule $tech_layer]
      if { $layer_rule != "NULL" } {
        return [$layer_rule getWidth]
      }
    }
  }
  return [$tech_layer getWidth]
}

proc metal_route::element_boxes { element } {
  switch [lindex $element 0] {
    seg {
      lassign $element - layer x1 y1 x2 y2 extension1 extension2 rule
      set half [expr { [wire_width $layer $rule] / 2 }]
      if { $extension1 == {} } {
        set extension1 $half
      }
      if { $extension2 == {} } {
        set extension2 $half
      }
      if { $x1 > $x2 || $y1 > $y2 } {
        lassign [list $x1 $y1 $extension1 $x2 $y2 $extension2] x2 y2 extension2 x1 y1 extension1
      }
      if { $y1 == $y2 } {
        return [list [list $layer [expr { $x1 - $extension1 }] [expr { $y1 - $half }] \
          [expr { $x2 + $extension2 }] [expr { $y2 + $half }]]]
      }
      return [list [list $layer [expr { $x1 - $half }] [expr { $y1 - $extension1 }] \
        [expr { $x2 + $half }] [expr { $y2 + $extension2 }]]]
    }
    via {
      lassign $element - bottom top x y name kind
      set boxes {}
      foreach box [via_shapes $name $kind] {
        lassign $box layer x1 y1 x2 y2
        lappend boxes [list $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]]
      }
      return $boxes
    }
    rect {
      lassign $element - layer x y dx1 dy1 dx2 dy2
      return [list [list $layer [expr { $x + $dx1 }] [expr { $y + $dy1 }] [expr { $x + $dx2 }] [expr { $y + $dy2 }]]]
    }
  }
}

proc metal_route::routing_layer { layer } {
  variable layer_types
  if { ![info exists layer_types($layer)] } {
    set layer_types($layer) [[[[ord::get_db] getTech] findLayer $layer] getType]
  }
  return [expr { $layer_types($layer) == "ROUTING" }]
}

proc metal_route::touch { a b } {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr { $layer_a == $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2 }]
}

# PINS

proc metal_route::transform { orient offset x y } {
  lassign $offset ox oy
  switch $orient {
    R0 { return [list [expr { $ox + $x }] [expr { $oy + $y }]] }
    R90 { return [list [expr { $ox - $y }] [expr { $oy + $x }]] }
    R180 { return [list [expr { $ox - $x }] [expr { $oy - $y }]] }
    R270 { return [list [expr { $ox + $y }] [expr { $oy - $x }]] }
    MY { return [list [expr { $ox - $x }] [expr { $oy + $y }]] }
    MYR90 { return [list [expr { $ox - $y }] [expr { $oy - $x }]] }
    MX { return [list [expr { $ox + $x }] [expr { $oy - $y }]] }
    MXR90 { return [list [expr { $ox + $y }] [expr { $oy + $x }]] }
  }
  error "metal_route: orientation $orient"
}

proc metal_route::pin_boxes { iterm } {
  set transform [[$iterm getInst] getTransform]
  set orient [$transform getOrient]
  set offset [$transform getOffset]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
        continue
      }
      lassign [transform $orient $offset [$box xMin] [$box yMin]] x1 y1
      lassign [transform $orient $offset [$box xMax] [$box yMax]] x2 y2
      lappend boxes [list [$layer getName] [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] \
        [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]]
    }
  }
  return $boxes
}

proc metal_route::bterm_boxes { bterm } {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc metal_route::terms_of { net } {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [list iterm $iterm [pin_boxes $iterm]]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [list bterm $bterm [bterm_boxes $bterm]]
  }
  return $terms
}

proc metal_route::term_center { term } {
  set boxes [lindex $term 2]
  if { $boxes == {} } {
    return {}
  }
  lassign [lindex $boxes 0] - x1 y1 x2 y2
  foreach box $boxes {
    lassign $box - bx1 by1 bx2 by2
    set x1 [expr { min($x1, $bx1) }]
    set y1 [expr { min($y1, $by1) }]
    set x2 [expr { max($x2, $bx2) }]
    set y2 [expr { max($y2, $by2) }]
  }
  return [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
}

# NET EDITS
# A joined net takes the pins and wire of another, which is removed; branches
# that led to pins now on other nets are cut when the joined net is routed. A
# net that has lost every pin is removed with its wire, unless that wire
# reaches a frozen layer.

proc metal_route::join_nets { keep gone } {
  foreach iterm [$gone getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  foreach bterm [$gone getBTerms] {
    $bterm disconnect
    $bterm connect $keep
  }
  set elements [concat [elements $keep] [elements $gone]]
  encode $keep $elements
  odb::dbNet_destroy $gone
}

proc metal_route::remove_net { net } {
  variable frozen_layers
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 0 } {
    error "metal_route: [$net getName] still has pins"
  }
  foreach element [elements $net] {
    if { [frozen_element $element $frozen_layers] } {
      error "metal_route: [$net getName] has wire on frozen layers; join it to a net instead"
    }
  }
  odb::dbNet_destroy $net
}

# routing level of the highest metal in the net's wire, 0 without wire
proc metal_route::top_layer { net } {
  set tech [[ord::get_db] getTech]
  set top 0
  foreach layer [wire_layers $net] {
    set tech_layer [$tech findLayer $layer]
    if { [$tech_layer getType] == "ROUTING" } {
      set top [expr { max($top, [$tech_layer getRoutingLevel]) }]
    }
  }
  return $top
}

# CONNECTIVITY
# Elements touch where their shapes on one routing layer meet or overlap. A
# group is {elements terms}, each term {kind object boxes}.

proc metal_route::neighbours { elements } {
  set shapes {}
  set index 0
  foreach element $elements {
    foreach box [element_boxes $element] {
      lassign $box layer x1 y1 x2 y2
      if { [routing_layer $layer] } {
        dict lappend shapes $layer [list $x1 $y1 $x2 $y2 $index]
      }
    }
    incr index
  }
  set result {}
  for { set index 0 } { $index < [llength $elements] } { incr index } {
    dict set result $index {}
  }
  dict for {layer boxes} $shapes {
    set boxes [lsort -integer -index 0 $boxes]
    set count [llength $boxes]
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $boxes $i] ax1 ay1 ax2 ay2 a
      for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
        lassign [lindex $boxes $j] bx1 by1 bx2 by2 b
        if { $bx1 > $ax2 } {
          break
        }
        if { $a != $b && $ay1 <= $by2 && $by1 <= $ay2 } {
          dict lappend result $a $b $layer
          dict lappend result $b $a $layer
        }
      }
    }
  }
  return $result
}

proc metal_route::root { parent_name node } {
  upvar $parent_name parent
  while { [dict get $parent $node] != $node } {
    set node [dict get $parent $node]
  }
  return $node
}

proc metal_route::groups_of { elements terms } {
  set count [llength $elements]
  set parent {}
  for { set node 0 } { $node < $count + [llength $terms] } { incr node } {
    dict set parent $node $node
  }
  dict for {index pairs} [neighbours $elements] {
    foreach {other layer} $pairs {
      dict set parent [root parent $index] [root parent $other]
    }
  }
  set all_boxes {}
  foreach element $elements {
    lappend all_boxes [element_boxes $element]
  }
  set node $count
  foreach term $terms {
    set index 0
    foreach boxes $all_boxes {
      foreach box $boxes {
        foreach pin [lindex $term 2] {
          if { [touch $box $pin] } {
            dict set parent [root parent $index] [root parent $node]
          }
        }
      }
      incr index
    }
    incr node
  }
  set members {}
  for { set node 0 } { $node < $count + [llength $terms] } { incr node } {
    dict lappend members [root parent $node] $node
  }
  set result {}
  foreach nodes [dict values $members] {
    set group_elements {}
    set group_terms {}
    foreach node $nodes {
      if { $node < $count } {
        lappend group_elements [lindex $elements $node]
      } else {
        lappend group_terms [lindex $terms [expr { $node - $count }]]
      }
    }
    lappend result [list $group_elements $group_terms]
  }
  return $result
}

# PINS OF OTHER NETS
# Instances are indexed on a coarse grid once a session, and their pin shapes
# are taken when a wire comes near them.

proc metal_route::signal_master { master } {
  variable signal_masters
  set name [$master getName]
  if { ![info exists signal_masters($name)] } {
    set signal_masters($name) 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal_masters($name) 1
        break
      }
    }
  }
  return $signal_masters($name)
}

proc metal_route::index_instances { } {
  variable instance_grid
  variable grid_step
  set grid_step 5000
  array unset instance_grid
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![signal_master [$inst getMaster]] } {
      continue
    }
    set box [$inst getBBox]
    for { set gx [expr { [$box xMin] / $grid_step }] } { $gx <= [$box xMax] / $grid_step } { incr gx } {
      for { set gy [expr { [$box yMin] / $grid_step }] } { $gy <= [$box yMax] / $grid_step } { incr gy } {
        lappend instance_grid($gx,$gy) $inst
      }
    }
  }
}

proc metal_route::cached_pin_boxes { iterm } {
  variable pin_cache
  if { ![info exists pin_cache($iterm)] } {
    set pin_cache($iterm) [pin_boxes $iterm]
  }
  return $pin_cache($iterm)
}

proc metal_route::meets_other_pin { net box } {
  variable instance_grid
  variable grid_step
  if { ![info exists grid_step] } {
    index_instances
  }
  lassign $box layer x1 y1 x2 y2
  set seen {}
  for { set gx [expr { $x1 / $grid_step }] } { $gx <= $x2 / $grid_step } { incr gx } {
    for { set gy [expr { $y1 / $grid_step }] } { $gy <= $y2 / $grid_step } { incr gy } {
      if { ![info exists instance_grid($gx,$gy)] } {
        continue
      }
      foreach inst $instance_grid($gx,$gy) {
        if { [dict exists $seen $inst] } {
          continue
        }
        dict set seen $inst 1
        set inst_box [$inst getBBox]
        if { [$inst_box xMin] > $x2 || [$inst_box xMax] < $x1 || [$inst_box yMin] > $y2 || [$inst_box yMax] < $y1 } {
          continue
        }
        foreach iterm [$inst getITerms] {
          if { [$iterm getNet] == $net || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
            continue
          }
          foreach pin [cached_pin_boxes $iterm] {
            if { [touch $box $pin] } {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# PRUNING
# The wire that a net keeps: every element on a frozen layer, every element
# on one of its own pins, and what joins them. An element that meets another
# net's pin is cut away, and then every loose end that touches the rest at
# one place only, until none is left.

proc metal_route::frozen_element { element frozen } {
  foreach layer [element_layers $element] {
    if { $layer in $frozen } {
      return 1
    }
  }
  return 0
}

# Places where alive neighbours meet an element: the layers of a via, the
# ends and the middle of a wire. Patches do not count, since a patch only
# fills out the metal it lies on.
proc metal_route::contact_places { element adjacency index alive all_boxes patches } {
  set places {}
  set kind [lindex $element 0]
  lassign $element - - x1 y1 x2 y2
  foreach {other layer} [dict get $adjacency $index] {
    if { ![dict exists $alive $other] || [dict exists $patches $other] } {
      continue
    }
    if { $kind == "via" } {
      dict set places $layer 1
      continue
    }
    if { $kind != "seg" || ($x1 == $x2 && $y1 == $y2) } {
      dict set places $other 1
      continue
    }
    foreach box [lindex $all_boxes $other] {
      lassign $box box_layer bx1 by1 bx2 by2
      if { $box_layer != $layer } {
        continue
      }
      set at_end 0
      foreach {px py end} [list $x1 $y1 first $x2 $y2 second] {
        if { $bx1 <= $px && $px <= $bx2 && $by1 <= $py && $py <= $by2 } {
          dict set places $end 1
          set at_end 1
        }
      }
      if { !$at_end && [touch $box [lindex [element_boxes $element] 0]] } {
        dict set places "middle $other" 1
      }
    }
  }
  return [dict size $places]
}

# Returns {status kept cut reason}; status is ok, or blocked where frozen
# wire meets another net's pin.
proc metal_route::prune { net frozen } {
  set elements [elements $net]
  set all_boxes {}
  foreach element $elements {
    set boxes {}
    foreach box [element_boxes $element] {
      if { [routing_layer [lindex $box 0]] } {
        lappend boxes $box
      }
    }
    lappend all_boxes $boxes
  }

  # A net left with one pin and no frozen wire keeps no wire at all.
  set has_frozen 0
  foreach element $elements {
    if { [frozen_element $element $frozen] } {
      set has_frozen 1
      break
    }
  }
  set own {}
  if { $has_frozen || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    foreach iterm [$net getITerms] {
      lappend own {*}[pin_boxes $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend own {*}[bterm_boxes $bterm]
    }
  }

  set alive {}
  set protected {}
  set cut 0
  set index 0
  foreach element $elements boxes $all_boxes {
    set is_frozen [frozen_element $element $frozen]
    set foreign 0
    set on_pin 0
    foreach box $boxes {
      if { !$foreign && [meets_other_pin $net $box] } {
        set foreign 1
      }
      foreach pin $own {
        if { [touch $box $pin] } {
          set on_pin 1
        }
      }
    }
    if { $foreign && $is_frozen } {
      return [list blocked {} 0 "a wire on a frozen layer meets a pin of another net"]
    }
    if { $foreign } {
      incr cut
    } else {
      dict set alive $index 1
      if { $is_frozen || $on_pin } {
        dict set protected $index 1
      }
    }
    incr index
  }

  set adjacency [neighbours $elements]
  set patches {}
  set index 0
  foreach element $elements {
    if { [lindex $element 0] == "rect" } {
      dict set patches $index 1
    }
    incr index
  }
  set pruning 1
  while { $pruning } {
    set pruning 0
    foreach index [dict keys $alive] {
      set element [lindex $elements $index]
      if { [dict exists $protected $index] || [lindex $element 0] == "rect" } {
        continue
      }
      if { [contact_places $element $adjacency $index $alive $all_boxes $patches] <= 1 } {
        dict unset alive $index
        incr cut
        set pruning 1
      }
    }
  }

  # a patch stays while it touches something that stays
  foreach index [dict keys $alive] {
    if { [lindex $elements $index 0] != "rect" || [dict exists $protected $index] } {
      continue
    }
    set keep 0
    foreach {other layer} [dict get $adjacency $index] {
      if { [dict exists $alive $other] && [lindex $elements $other 0] != "rect" } {
        set keep 1
      }
    }
    if { !$keep } {
      dict unset alive $index
      incr cut
    }
  }

  set kept {}
  foreach index [lsort -integer [dict keys $alive]] {
    lappend kept [lindex $elements $index]
  }
  return [list ok $kept $cut ""]
}

# SCRATCH SESSION
# Runs in a session of its own on the DEF of the edited block, where every
# other net is made special with its wire as special shapes, so that the
# router cannot move it. The job is a dict: def, lefs, nets, mode, frozen,
# bottom, top (highest layer for new wire), drc, routes (file of results),
# seed and iterations (of the detailed router).
#   keep     The net keeps its pruned wire, as special shapes of its own. Each
#            group of kept wire is offered to the router as a block pin on its
#            shape nearest the other groups, and the group's own pins leave the
#            net there, so that the router only joins the groups.
#   reroute  Only the frozen part is kept, as special shapes with one block
#            pin over all its pads on the routing layers, and the rest of the
#            net is routed anew.
# Special shapes are no connection to the router, hence the block pins. The
# router reports shorts and small areas at the pins that left the net, which
# are not there in the block; the check of the block after the splice is the
# one that counts.

proc metal_route::special_shapes { net elements } {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach element $elements {
    if { [lindex $element 0] == "via" } {
      lassign $element - bottom top x y name kind
      set via [expr { $kind == "tech" ? [$tech findVia $name] : [$block findVia $name] }]
      odb::dbSBox_create $swire $via $x $y NONE
      continue
    }
    foreach box [element_boxes $element] {
      lassign $box layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
}

proc metal_route::hold { net } {
  set elements [elements $net]
  if { $elements != {} } {
    special_shapes $net $elements
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
}

# A block pin is put on a via's pad, so that the new wire meets the kept wire
# at a point of its path. Where the router ends on a wire or a patch
# instead, the joint is sound metal, but wiring checks that follow the paths
# report it.
proc metal_route::via_pads { elements layers } {
  set pads {}
  foreach element $elements {
    if { [lindex $element 0] != "via" } {
      continue
    }
    lassign $element - bottom top x y
    foreach box [element_boxes $element] {
      if { [lindex $box 0] in $layers && [lindex $box 0] in [list $bottom $top] } {
        lappend pads $box
      }
    }
  }
  return $pads
}

proc metal_route::anchor_groups { net groups layers } {
  variable anchors
  variable anchor_points
  set tech [[ord::get_db] getTech]
  set wired {}
  set points {}
  foreach group $groups {
    set boxes [via_pads [lindex $group 0] $layers]
    if { $boxes == {} } {
      foreach element [lindex $group 0] {
        if { [lindex $element 0] == "seg" && [lindex $element 1] in $layers } {
          lappend boxes {*}[element_boxes $element]
        }
      }
    }
    set centers {}
    foreach term [lindex $group 1] {
      lappend centers [term_center $term]
    }
    if { [lindex $group 0] != {} && $boxes == {} } {
      return "kept wire has no shape on [join $layers {, }]"
    }
    lappend wired $boxes
    lappend points $centers
  }
  set index 0
  foreach group $groups boxes $wired {
    if { $boxes != {} } {
      set others {}
      set other_index 0
      foreach centers $points {
        if { $other_index != $index } {
          lappend others {*}$centers
        }
        incr other_index
      }
      set best {}
      set best_distance -1
      foreach box $boxes {
        lassign $box - x1 y1 x2 y2
        set x [expr { ($x1 + $x2) / 2 }]
        set y [expr { ($y1 + $y2) / 2 }]
        foreach point $others {
          set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
          if { $best_distance < 0 || $distance < $best_distance } {
            set best $box
            set best_distance $distance
          }
        }
      }
      lassign $best layer x1 y1 x2 y2
      dict lappend anchor_points [$net getName] [list $layer $x1 $y1 $x2 $y2 \
        [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
      set bterm [odb::dbBTerm_create $net "metal_route_anchor_[incr anchors]"]
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
      $bpin setPlacementStatus FIRM
      foreach term [lindex $group 1] {
        [lindex $term 1] disconnect
      }
    }
    incr index
  }
  return ""
}

# The router may end a wire a few units off the centre of the pad it was
# given. Such an end is moved along its wire onto the centre, inside the pad,
# so that the joint is a point of both paths. A stub that would shrink to
# nothing stays as it is.
proc metal_route::snap_ends { elements points } {
  set result {}
  foreach element $elements {
    if { [lindex $element 0] == "seg" } {
      lassign $element kind layer x1 y1 x2 y2
      foreach point $points {
        lassign $point pad_layer px1 py1 px2 py2 cx cy
        if { $pad_layer != $layer } {
          continue
        }
        foreach end {1 2} {
          set x [set x$end]
          set y [set y$end]
          if { $x < $px1 || $x > $px2 || $y < $py1 || $y > $py2 } {
            continue
          }
          if { $y1 == $y2 && $y == $cy } {
            set x$end $cx
          } elseif { $x1 == $x2 && $x == $cx } {
            set y$end $cy
          }
        }
      }
      if { $x1 != $x2 || $y1 != $y2 } {
        set element [lreplace $element 2 5 $x1 $y1 $x2 $y2]
      }
    }
    lappend result $element
  }
  return $result
}

proc metal_route::anchor_pads { net elements layers } {
  variable anchors
  set tech [[ord::get_db] getTech]
  foreach group [groups_of $elements {}] {
    set boxes {}
    foreach element [lindex $group 0] {
      foreach box [element_boxes $element] {
        if { [lindex $box 0] in $layers } {
          lappend boxes $box
        }
      }
    }
    if { $boxes == {} } {
      return "frozen wire reaches no layer of [join $layers {, }]"
    }
    set bterm [odb::dbBTerm_create $net "metal_route_anchor_[incr anchors]"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus FIRM
  }
  return ""
}

proc metal_route::layer_range { bottom top } {
  set layers {}
  set inside 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    if { [$layer getName] == $bottom } {
      set inside 1
    }
    if { $inside } {
      lappend layers [$layer getName]
    }
    if { [$layer getName] == $top } {
      break
    }
  }
  return $layers
}

proc metal_route::allowed_layers { top } {
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] ni {ROUTING CUT} } {
      continue
    }
    if { [$layer getType] == "CUT" && [llength $layers] == 0 } {
      continue
    }
    lappend layers [$layer getName]
    if { [$layer getName] == $top } {
      break
    }
  }
  return $layers
}

proc metal_route::violations { report } {
  set sources {}
  if { ![file exists $report] } {
    return {}
  }
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { [string match "srcs:*" [string trim $line]] } {
      set nets {}
      foreach word [regexp -all -inline {net:\S+} $line] {
        lappend nets [string range $word 4 end]
      }
      lappend sources $nets
    }
  }
  close $handle
  return $sources
}

proc metal_route::scratch { job } {
  set started [clock milliseconds]
  foreach lef [dict get $job lefs] {
    read_lef $lef
  }
  read_def [dict get $job def]
  set block [ord::get_db_block]
  set frozen [dict get $job frozen]
  set job_mode [dict get $job mode]
  set free [dict get $job free]
  set layers [layer_range [dict get $job bottom] [dict get $job top]]
  set results {}
  set routed {}
  set changed {}
  foreach name [dict get $job nets] {
    dict set changed $name 1
  }

  # KEPT WIRE
  foreach name [dict get $job nets] {
    set mode [expr { [dict exists $free $name] ? "reroute" : $job_mode }]
    set net [$block findNet $name]
    set terms [terms_of $net]
    set before [llength [elements $net]]
    lassign [prune $net $frozen] status kept cut reason
    set high {}
    foreach element $kept {
      if { [frozen_element $element $frozen] } {
        lappend high $element
      }
    }
    if { $mode == "reroute" } {
      set cut [expr { $cut + [llength $kept] - [llength $high] }]
      set kept $high
    }
    set record [dict create mode $mode status $status reason $reason pins [llength $terms] \
      before $before kept [llength $kept] cut $cut new 0 partners {} elements {}]

    # In keep mode loose pieces without a pin are dropped, unless they are
    # frozen.
    set groups [groups_of $kept $terms]
    set loose {}
    foreach group $groups {
      if { $mode == "keep" && [lindex $group 1] == {} } {
        foreach element [lindex $group 0] {
          dict set loose $element 1
          if { [frozen_element $element $frozen] } {
            set status blocked
            dict set record reason "frozen wire is left without a pin"
          }
        }
      }
    }
    if { $status == "ok" && $loose != {} } {
      set kept [lmap element $kept { expr { [dict exists $loose $element] ? [continue] : $element } }]
      set groups [groups_of $kept $terms]
      dict set record kept [llength $kept]
      dict incr record cut [dict size $loose]
    }
    dict set record status $status
    if { $status != "ok" } {
      dict set results $name $record
      hold $net
      continue
    }
    if { [llength $groups] <= 1 } {
      dict set record status kept
      dict set record elements $kept
      dict set results $name $record
      encode $net $kept
      hold $net
      continue
    }
    dict set results $name $record
    dict set routed $name [dict create terms $terms groups $groups kept $kept high $high mode $mode]
  }
  set prepared [clock milliseconds]

  # HELD NETS
  set held 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![dict exists $changed [$net getName]] } {
      hold $net
      incr held
    }
  }

  # ANCHORS
  dict for {name item} $routed {
    set net [$block findNet $name]
    encode $net {}
    if { [dict get $item mode] == "keep" } {
      set problem [anchor_groups $net [dict get $item groups] $layers]
    } else {
      set problem [anchor_pads $net [dict get $item high] $layers]
    }
    if { $problem != "" } {
      dict set results $name status blocked
      dict set results $name reason $problem
      encode $net [dict get $item kept]
      hold $net
      dict unset routed $name
    }
  }
  set anchored [clock milliseconds]

  # ROUTING
  # The global router passes over nets with special shapes, so the kept wire
  # goes in only after it.
  if { [dict size $routed] > 0 } {
    set range "[dict get $job bottom]-[dict get $job top]"
    set_routing_layers -signal $range -clock $range
    global_route -verbose
    dict for {name item} $routed {
      set shapes [expr { [dict get $item mode] == "keep" ? [dict get $item kept] : [dict get $item high] }]
      if { $shapes != {} } {
        special_shapes [$block findNet $name] $shapes
      }
    }
    set routing [list -bottom_routing_layer [dict get $job bottom] -top_routing_layer [dict get $job top] \
      -droute_end_iter [dict get $job iterations] -output_drc [dict get $job drc] -verbose 1]
    if { [dict get $job seed] != {} } {
      lappend routing -or_seed [dict get $job seed]
    }
    detailed_route {*}$routing
  }
  set finished [clock milliseconds]

  # CHECKS
  # New wire must stay on the allowed layers and join every pin and kept
  # piece. Violations are judged in the edited block, where the pins that
  # left the nets here are back.
  variable anchor_points
  set sources [violations [dict get $job drc]]
  set violating {}
  foreach nets $sources {
    foreach name $nets {
      dict lappend violating $name {*}$nets
    }
  }
  set allowed [allowed_layers [dict get $job top]]
  dict for {name item} $routed {
    set net [$block findNet $name]
    set kept [dict get $item kept]
    set new [elements $net]
    set mode [dict get $item mode]
    if { $mode == "keep" && [dict exists $anchor_points $name] } {
      set new [snap_ends $new [dict get $anchor_points $name]]
    }
    set final [concat [expr { $mode == "keep" ? $kept : [dict get $item high] }] $new]
    set record [dict get $results $name]
    set problems {}
    foreach element $new {
      foreach layer [element_layers $element] {
        if { $layer ni $allowed } {
          dict set problems "new wire on $layer" 1
        }
      }
    }
    set joined 0
    foreach piece [groups_of $final [dict get $item terms]] {
      if { [lindex $piece 1] != {} } {
        incr joined
      } elseif { [lindex $piece 0] != {} } {
        dict set problems "loose wire" 1
      }
    }
    if { $joined > 1 } {
      dict set problems "open, $joined pieces" 1
    }
    dict set record new [llength $new]
    set partners {}
    if { [dict exists $violating $name] } {
      set partners [lsort -unique [lsearch -all -inline -not -exact [dict get $violating $name] $name]]
    }
    dict set record partners $partners
    dict set record elements $final
    dict set record status [expr { [dict size $problems] ? "failed" : "routed" }]
    dict set record reason [join [dict keys $problems] ", "]
    dict set results $name $record
  }

  set handle [open [dict get $job routes] w]
  puts $handle [list set ::metal_route::scratch_results $results]
  puts $handle [list set ::metal_route::scratch_figures [dict create held $held violations [llength $sources] \
    prepare_ms [expr { $prepared - $started }] anchor_ms [expr { $anchored - $prepared }] \
    route_ms [expr { $finished - $anchored }] total_ms [expr { [clock milliseconds] - $started }]]]
  close $handle
}

# ROUTING THE CHANGED NETS
# Called in the session that holds the edited database, with the names of the
# nets whose pins changed. Each round writes the block as DEF, routes the nets
# in a scratch session, splices their wire back here and checks the whole
# block with the router's checker. A net that a violation names goes back to
# its old wire and on to the next stage:
#   keep        the net's wire is kept and only its loose pins are joined
#   reroute     only the wire on the frozen layers is kept
#   neighbours  reroute again, together with the nets that the violations
#               name beside it, whose wire below the frozen layers may move
# Options: -work (folder, required), -mode (keep, or reroute to start there),
# -bottom_layer and -top_layer (for new wire, M2 and M4), -frozen_layers,
# -threads, -lefs (default TECH_LEF, SC_LEF and ADDITIONAL_LEFS), -seed and
# -iterations (of the detailed router, 20). Returns a dict of records by net,
# and one by round.

proc metal_route::route_nets { names args } {
  variable script
  variable frozen_layers
  set options [dict create -work {} -mode keep -bottom_layer M2 -top_layer M4 -frozen_layers $frozen_layers \
    -threads 4 -lefs {} -seed {} -iterations 20 -free {}]
  foreach {option value} $args {
    if { ![dict exists $options $option] } {
      error "metal_route::route_nets: unknown option $option"
    }
    dict set options $option $value
  }
  if { [dict get $options -work] == {} } {
    error "metal_route::route_nets: -work is required"
  }
  set work [file normalize [dict get $options -work]]
  file mkdir $work
  set lefs [dict get $options -lefs]
  if { $lefs == {} } {
    set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
    if { [info exists ::env(ADDITIONAL_LEFS)] } {
      lappend lefs {*}$::env(ADDITIONAL_LEFS)
    }
  }

  set block [ord::get_db_block]
  set results {}
  set pending {}
  set original {}
  set neighbours {}
  foreach name $names {
    set net [$block findNet $name]
    set record [dict create mode - stage - status {} reason {} pins 0 before 0 kept 0 cut 0 new 0 partners {} \
      neighbour 0]
    if { $net == "NULL" } {
      dict set record status absent
      dict set record reason "not in the design"
      dict set results $name $record
    } elseif { [$net isSpecial] } {
      dict set record status blocked
      dict set record reason "special net"
      dict set results $name $record
    } else {
      lappend pending $name
      dict set original $name [elements $net]
    }
  }

  # Nets freed for room from the start are routed again in reroute mode,
  # with their wire on the frozen layers kept.
  set free {}
  foreach name [dict get $options -free] {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && $name ni $pending } {
      lappend pending $name
      dict set original $name [elements $net]
      dict set neighbours $name 1
      dict set free $name 1
    }
  }

  # Keep mode, then reroute, then twice reroute together with the nets whose
  # wire the violations name beside the net's own.
  set stages [expr { [dict get $options -mode] == "keep" ? {keep reroute neighbours neighbours} : {reroute neighbours neighbours} }]
  set round 0
  foreach stage $stages {
    if { $pending == {} } {
      break
    }
    incr round
    set mode [expr { $stage == "keep" ? "keep" : "reroute" }]
    if { $stage == "neighbours" } {
      set partners {}
      foreach name $pending {
        foreach partner [dict get $results $name partners] {
          set net [$block findNet $partner]
          if { $net != "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] == 0 && $partner ni $pending } {
            dict set partners $partner 1
          }
        }
      }
      foreach partner [dict keys $partners] {
        lappend pending $partner
        if { ![dict exists $original $partner] } {
          dict set original $partner [elements [$block findNet $partner]]
          dict set neighbours $partner 1
        }
      }
    }
    set folder $work/round_$round
    file mkdir $folder
    set started [clock milliseconds]
    write_def $folder/edited.def
    set job [dict create def $folder/edited.def lefs $lefs nets $pending mode $mode \
      frozen [dict get $options -frozen_layers] bottom [dict get $options -bottom_layer] \
      top [dict get $options -top_layer] drc $folder/route_drc.rpt routes $folder/routes.tcl \
      seed [dict get $options -seed] iterations [dict get $options -iterations] free $free]
    set handle [open $folder/scratch.tcl w]
    puts $handle [list source $script]
    puts $handle [list metal_route::scratch $job]
    close $handle
    if { [catch { exec [info nameofexecutable] -threads [dict get $options -threads] -no_splash -exit \
                    $folder/scratch.tcl >& $folder/scratch.log } message] } {
      error "metal_route: the scratch session failed ($message), see $folder/scratch.log"
    }
    source $folder/routes.tcl
    set scratch_done [clock milliseconds]

    # SPLICE AND CHECK
    # The routed nets take their new wire, and the block is checked as a
    # whole. A net that a violation names goes back to its wire as it was.
    set spliced {}
    dict for {name record} $::metal_route::scratch_results {
      if { [dict get $record status] in {routed kept} } {
        encode [$block findNet $name] [dict get $record elements]
        lappend spliced $name
      }
      dict unset record elements
      dict set record stage $stage
      dict set record neighbour [dict exists $neighbours $name]
      dict set results $name $record
    }
    drt::check_drc -output_file $folder/check_drc.rpt
    set sources [violations $folder/check_drc.rpt]
    set violating {}
    foreach nets $sources {
      foreach name $nets {
        dict lappend violating $name {*}$nets
      }
    }
    set retry {}
    foreach name $pending {
      set record [dict get $results $name]
      if { [dict exists $violating $name] } {
        dict set record partners [lsort -unique [concat [dict get $record partners] \
          [lsearch -all -inline -not -exact [dict get $violating $name] $name]]]
        if { $name in $spliced } {
          encode [$block findNet $name] [dict get $original $name]
          dict set record status failed
          dict set record reason [string trimleft "[dict get $record reason], violations in the block" ", "]
        }
      }
      if { [dict get $record status] == "failed" } {
        lappend retry $name
      }
      dict set results $name $record
    }
    set figures $::metal_route::scratch_figures
    dict set figures mode $stage
    dict set figures nets [llength $pending]
    dict set figures block_violations [llength $sources]
    dict set figures scratch_wall_ms [expr { $scratch_done - $started }]
    dict set figures wall_ms [expr { [clock milliseconds] - $started }]
    dict set results round_$round $figures
    set pending $retry
  }
  return $results
}

proc metal_route::report { results file } {
  set handle [open $file w]
  set columns "%-28s %-10s %-8s %5s %7s %6s %5s %5s  %s"
  puts $handle [format $columns net stage status pins before kept cut new note]
  set counts {}
  dict for {name record} $results {
    if { [string match round_* $name] } {
      continue
    }
    dict incr counts [dict get $record status]
    set note [dict get $record reason]
    if { [dict get $record neighbour] } {
      set note [string trimleft "$note, neighbour moved for room" ", "]
    }
    if { [dict get $record status] == "failed" && [dict get $record partners] != {} } {
      append note " (with [join [dict get $record partners] {, }])"
    }
    puts $handle [format $columns $name [dict get $record stage] [dict get $record status] [dict get $record pins] \
      [dict get $record before] [dict get $record kept] [dict get $record cut] [dict get $record new] $note]
  }
  puts $handle ""
  dict for {name record} $results {
    if { [string match round_* $name] } {
      puts $handle "$name: [dict get $record nets] nets in stage [dict get $record mode],\
        scratch session [dict get $record scratch_wall_ms] ms (detailed route [dict get $record route_ms] ms),\
        [dict get $record violations] violations left there, [dict get $record block_violations] in the block\
        after the splice, [dict get $record wall_ms] ms in all"
    }
  }
  puts $handle "nets by status: $counts"
  close $handle
  return $counts
}

# nets rerouted to make room, whose pins did not change
proc metal_route::moved_neighbours { results } {
  set names {}
  dict for {name record} $results {
    if { ![string match round_* $name] && [dict get $record neighbour] && [dict get $record status] == "routed" } {
      lappend names $name
    }
  }
  return $names
}
