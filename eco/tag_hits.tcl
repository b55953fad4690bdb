# TAG-COMPARE HITS
# A hit is the first gate whose fan-in holds all nine bits of one table's
# compare-stage tag register. The registers' bit masks are carried forward
# through the combinational cells to find it.
namespace eval tag_hits {
  variable masks {}
}

proc tag_hits::is_clocked { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] == "BLOCK" || [regexp {^(DFF|SDF|DLL|ICG|DHL)} [$master getName]] }]
}

# the tag bits that reach a net, one bit a register
proc tag_hits::net_mask { net } {
  variable masks
  if { $net == "NULL" || ![dict exists $masks [$net getName]] } {
    return 0
  }
  return [dict get $masks [$net getName]]
}

# every hit as {table inst}, table 1 to 4
proc tag_hits::find { block } {
  variable masks
  set masks {}
  set wave {}
  foreach inst [$block getInsts] {
    if { [regexp {^u_lookup_compare\.compare_tage_tag\\\[(\d+)\\\]} [$inst getName] -> bit] } {
      set net [[$inst findITerm QN] getNet]
      dict set masks [$net getName] [expr { 1 << $bit }]
      lappend wave $net
    }
  }
  if { [dict size $masks] != 36 } {
    error "tag_hits: [dict size $masks] compare-stage tag bits, not 36"
  }

  set reached {}
  for { set depth 0 } { $depth < 12 && $wave != {} } { incr depth } {
    set loads {}
    foreach net $wave {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && ![is_clocked [$iterm getInst]] } {
          dict set loads [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    set wave {}
    dict for {name inst} $loads {
      dict set reached $name $inst
      set mask 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set mask [expr { $mask | [net_mask [$iterm getNet]] }]
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] && $net != "NULL" && ([net_mask $net] | $mask) != [net_mask $net] } {
          dict set masks [$net getName] [expr { [net_mask $net] | $mask }]
          lappend wave $net
        }
      }
    }
  }

  set hits {}
  dict for {name inst} $reached {
    set output 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [expr { $output | [net_mask [$iterm getNet]] }]
      } elseif { [$iterm isInputSignal] } {
        lappend inputs [net_mask [$iterm getNet]]
      }
    }
    for { set table 0 } { $table < 4 } { incr table } {
      set full [expr { 0x1ff << (9 * $table) }]
      if { ($output & $full) != $full } {
        continue
      }
      set inner 0
      foreach mask $inputs {
        if { ($mask & $full) == $full } {
          set inner 1
        }
      }
      if { !$inner } {
        lappend hits [list [expr { $table + 1 }] $inst]
      }
    }
  }
  return $hits
}
