source [file join [file dirname [info script]] read_layout.tcl]

# CELL COUNT BY FLAVOUR
# Fill, decap and tap cells carry no logic and are left out.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] || [lsearch -exact {CORE_SPACER CORE_WELLTAP} [$master getType]] >= 0 } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 } {
  error "no standard cells in [setting CHECK_DEF]"
}

set share [expr { 100.0 * $slvt / $cells }]
set share_limit [limit SLVT_MAX_PCT 25.0]
puts "$slvt SLVT cells of $cells standard cells"
puts [format "FIGURE slvt_share_pct %.2f" $share]

set misses {}
if { $share > $share_limit } {
  lappend misses [format "SLVT share %.2f%% over %.1f%%" $share $share_limit]
}
verdict $misses
