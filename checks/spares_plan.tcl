source [file join [file dirname [info script]] read_layout.tcl]

set misses {}
set reach_um 25.0
set keepout_um 2.0              ;# the sensor's ring and the macros' halo
set extent_um 6.0               ;# longer side of a group's bounding box
set and_reach_um 20.0

# cells of a whole group, its tie cell among them
set mix {
  NAND2xp5 2 NOR2xp33 2 INVx1 1 INVx4 1 BUFx2 1 BUFx4 1 AO21x1 2 OA21x2 2
  AO22x1 1 XOR2xp5 1 HB1xp67 2 SDFHx1 1 TIEHIx1 1 TIELOx1 2
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc is_tie { inst } {
  return [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
}


# EDIT LIST
set listed {}
set group_kind {}
set handle [open [input_file SPARES_EDITS]]
while { [gets $handle line] >= 0 } {
  if { [lindex $line 0] == "spare" } {
    lassign $line - name cell x y group
    dict set listed $name [list $cell $x $y $group]
  } elseif { [lindex $line 0] == "group" } {
    dict set group_kind [lindex $line 1] [lindex $line 2]
  }
}
close $handle
if { [dict size $listed] == 0 } {
  error "the edit list names no spare"
}

# SPARES IN THE LAYOUT
set members {}
set unlisted {}
set misplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![dict exists $listed $name] } {
    lappend unlisted $name
    continue
  }
  lassign [dict get $listed $name] cell x y group
  lassign [$inst getLocation] lx ly
  if { [[$inst getMaster] getName] != $cell || abs([um $lx] - $x) > 0.001 || abs([um $ly] - $y) > 0.001
       || ![$inst isPlaced] } {
    lappend misplaced $name
  }
  dict lappend members $group $inst
}
set missing {}
dict for {name entry} $listed {
  if { [$block findInst $name] == "NULL" } {
    lappend missing $name
  }
}
if { $unlisted != {} } {
  lappend misses "[llength $unlisted] spare cells are not in the edit list: [lrange $unlisted 0 4]"
}
if { $missing != {} } {
  lappend misses "[llength $missing] listed spares are missing: [lrange $missing 0 4]"
}
if { $misplaced != {} } {
  lappend misses "[llength $misplaced] spares differ from the list in cell or place: [lrange $misplaced 0 4]"
}

# MIX, EXTENT AND TIES
# A group is whole when it holds exactly the mix, all its inputs are on one
# net driven by one of its own tie cells and nothing else is on that net.
set whole {}
set largest 0.0
set bad_mix {}
set loose {}
dict for {group insts} $members {
  set counts {}
  set box {}
  foreach inst $insts {
    regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {} cell
    dict incr counts $cell
    set cell_box [$inst getBBox]
    if { $box == {} } {
      set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr { min($x0, [$cell_box xMin]) }] [expr { min($y0, [$cell_box yMin]) }] \
      [expr { max($x1, [$cell_box xMax]) }] [expr { max($y1, [$cell_box yMax]) }]]
  }
  set ok 1
  foreach {cell count} $mix {
    if { ![dict exists $counts $cell] || [dict get $counts $cell] != $count } {
      set ok 0
    }
  }
  if { !$ok || [dict size $counts] != [llength $mix] / 2 } {
    lappend bad_mix $group
  }
  lassign $box x0 y0 x1 y1
  set extent [expr { max([um [expr { $x1 - $x0 }]], [um [expr { $y1 - $y0 }]]) }]
  set largest [expr { max($largest, $extent) }]
  if { $extent > $extent_um } {
    lappend loose [format "%s %.2f um" $group $extent]
  }

  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
        dict set nets [expr { $net == "NULL" ? "none" : [$net getName] }] 1
      }
    }
  }
  set tied 0
  if { [dict size $nets] == 1 && [dict keys $nets] != "none" } {
    set net [$block findNet [dict keys $nets]]
    set drivers 0
    set strangers 0
    foreach iterm [$net getITerms] {
      if { [lsearch -exact $insts [$iterm getInst]] < 0 } {
        incr strangers
      } elseif { [$iterm isOutputSignal] && [is_tie [$iterm getInst]] } {
        incr drivers
      }
    }
    set tied [expr { $drivers == 1 && $strangers == 0 && [llength [$net getBTerms]] == 0 }]
  }
  if { !$tied } {
    lappend misses "group $group: its inputs are not all on one tie net of its own ([dict keys $nets])"
  }
  if { $ok && $tied } {
    lappend whole [list $group $box]
  }
}
if { $bad_mix != {} } {
  lappend misses "[llength $bad_mix] groups differ from the mix: [lrange $bad_mix 0 4]"
}
if { $loose != {} } {
  lappend misses "[llength $loose] groups are wider than $extent_um um: [lrange $loose 0 4]"
}

# OPEN OUTPUTS
# Only the tie cell of each group drives a net.
set driven {}
dict for {group insts} $members {
  set drivers 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        if { [is_tie $inst] } {
          incr drivers
        } else {
          lappend driven [$inst getName]
        }
      }
    }
  }
  if { $drivers != 1 } {
    lappend misses "group $group: $drivers tie cells drive a net"
  }
}
if { $driven != {} } {
  lappend misses "[llength $driven] spare outputs are connected: [lrange $driven 0 4]"
}

# SCAN
# No spare shares a net with a released scan input or a scan port.
set on_scan {}
dict for {group insts} $members {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [lsearch -exact $insts [$other getInst]] < 0 && [[$other getMTerm] getName] in {SI SE} } {
          lappend on_scan [$inst getName]
        }
      }
      foreach port [$net getBTerms] {
        if { [string match scan_* [$port getName]] } {
          lappend on_scan [$inst getName]
        }
      }
    }
  }
}
set on_scan [lsort -unique $on_scan]
if { $on_scan != {} } {
  lappend misses "[llength $on_scan] spares are on a scan net: [lrange $on_scan 0 4]"
}

# KEEP-OUTS
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    set margin [expr { round($keepout_um * $dbu) }]
    lappend keepouts [list [$inst getName] [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
set intruders {}
dict for {group insts} $members {
  foreach inst $insts {
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout macro x0 y0 x1 y1
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        lappend intruders "[$inst getName] at $macro"
      }
    }
  }
}
puts "FIGURE spares_keepout_cells [llength $intruders]"
if { $intruders != {} } {
  lappend misses "[llength $intruders] spares within $keepout_um um of a macro or the sensor: [lrange $intruders 0 2]"
}

# COUNT
set released 0
set spares 0
set cells {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spares
  } else {
    incr released
    lappend cells $inst
  }
}
puts "FIGURE spares_cells $spares"
puts "FIGURE spares_groups [dict size $members]"
puts "FIGURE spares_whole_groups [llength $whole]"
puts [format "FIGURE spares_share_pct %.2f" [expr { 100.0 * $spares / max($released, 1) }]]
puts [format "FIGURE spares_group_extent_um %.2f" $largest]
set kinds {}
dict for {group kind} $group_kind {
  dict incr kinds $kind
}
puts "groups by kind: $kinds"

# COVERAGE
# distance from each released cell's centre to the nearest point of a whole
# group's bounding box
set worst 0.0
set worst_cell {}
set far 0
foreach inst $cells {
  lassign [centre $inst] x y
  set nearest -1
  foreach entry $whole {
    lassign [lindex $entry 1] x0 y0 x1 y1
    set dx [expr { max(0, max($x0 - $x, $x - $x1)) }]
    set dy [expr { max(0, max($y0 - $y, $y - $y1)) }]
    set d [expr { hypot($dx, $dy) }]
    if { $nearest < 0 || $d < $nearest } {
      set nearest $d
    }
  }
  if { $nearest < 0 } {
    set nearest 1e9
  }
  set nearest [um $nearest]
  if { $nearest > $worst } {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if { $nearest > $reach_um } {
    incr far
  }
}
puts [format "FIGURE spares_worst_distance_um %.2f" $worst]
puts "farthest cell: $worst_cell"
if { $far > 0 } {
  lappend misses [format "%d placed cells lie over %.0f um from a whole group, the farthest %s at %.2f um" \
    $far $reach_um $worst_cell $worst]
}

# TAG-COMPARE REACH
# Hits are the first gates whose fan-in holds all nine bits of one table's
# compare-stage tag register. Each must get its own two-input AND-capable
# spare within reach.
source [file join [file dirname [file dirname [file normalize [info script]]]] eco tag_hits.tcl]
set hits {}
foreach hit [tag_hits::find $block] {
  lappend hits [centre [lindex $hit 1]]
}

set gates {}
dict for {group insts} $members {
  foreach inst $insts {
    if { [regexp {^(NAND2|NOR2|AO21|OA21)} [[$inst getMaster] getName]] } {
      lappend gates [centre $inst]
    }
  }
}
set reach [expr { $and_reach_um * $dbu }]
set near {}
for { set h 0 } { $h < [llength $hits] } { incr h } {
  set list {}
  for { set g 0 } { $g < [llength $gates] } { incr g } {
    lassign [lindex $hits $h] hx hy
    lassign [lindex $gates $g] gx gy
    if { hypot($hx - $gx, $hy - $gy) <= $reach } {
      lappend list $g
    }
  }
  lappend near $list
}

# bipartite matching of hits to gates
set owner {}
proc assign { h seen_name } {
  upvar 1 $seen_name seen
  foreach g [lindex $::near $h] {
    if { [info exists seen($g)] } {
      continue
    }
    set seen($g) 1
    if { ![dict exists $::owner $g] || [assign [dict get $::owner $g] seen] } {
      dict set ::owner $g $h
      return 1
    }
  }
  return 0
}
set matched 0
for { set h 0 } { $h < [llength $hits] } { incr h } {
  array unset seen
  incr matched [assign $h seen]
}
puts "FIGURE spares_tag_hits [llength $hits]"
puts "FIGURE spares_tag_hits_served $matched"
if { [llength $hits] == 0 || $matched < [llength $hits] } {
  lappend misses "$matched of [llength $hits] tag-compare hits get their own AND-capable spare within $and_reach_um um"
}

verdict $misses
