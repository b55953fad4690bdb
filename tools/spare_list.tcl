foreach lef $::env(SPARE_LIST_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_LIST_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc on_tie { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$other getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# A spare is used once an input has left its tie net or an output drives a
# net. The tie cell of each group (spare_gNN_tie) is not a spare.
set rows {}
set used_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^spare_(g\d+)_} $name -> group] || [string match spare_*_tie $name] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![on_tie $iterm] } {
      set used 1
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set used 1
    }
  }
  incr used_count $used
  lassign [$inst getLocation] x y
  lappend rows [list $name [[$inst getMaster] getName] [format %.3f [expr { double($x) / $dbu }]] \
    [format %.3f [expr { double($y) / $dbu }]] $group [expr { $used ? "yes" : "no" }]]
}

set handle [open $::env(SPARE_LIST_CSV) w]
puts $handle "instance,cell,x_um,y_um,group,used"
foreach row [lsort -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle
puts "[llength $rows] spares, $used_count used, in $::env(SPARE_LIST_CSV)"
