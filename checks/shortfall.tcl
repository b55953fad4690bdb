# SHORTFALL OF A ROUTED DATABASE AT ANOTHER CLOCK
# Times a final DEF with a sign-off SPEF at the slow corner against the SDC in
# CHECK_SDC, and lists every endpoint that falls short by class: the stage
# (the instance path of the capturing register up to its second level), the
# register-to-register, input-to-register, register-to-output and
# input-to-output kinds, with the worst slack, the count and the worst path of
# each class. It is an analysis, not a check: it prints SHORTFALL lines and
# always ends with DONE, or stops with an error when it cannot read its inputs.
source [file join [file dirname [info script]] timing.tcl]

set group_count [expr { [info exists ::env(SHORTFALL_PATHS)] ? $::env(SHORTFALL_PATHS) : 20000 }]
# SHORTFALL_SLACK lists the classes below that slack (ps) instead of below zero
set slack_bound [expr { [info exists ::env(SHORTFALL_SLACK)] ? $::env(SHORTFALL_SLACK) : 0 }]
set worst_paths [expr { [info exists ::env(SHORTFALL_WORST)] ? $::env(SHORTFALL_WORST) : 12 }]

proc endpoint_class { path } {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [expr { [get_ports -quiet [get_full_name $start]] != {} ? "in" : "reg" }]
  set to [expr { [get_ports -quiet [get_full_name $end]] != {} ? "out" : "reg" }]
  return "$from-$to"
}

proc stage_of { pin_name } {
  # the unit and the register bank of the endpoint: u_unit.name, digits dropped
  set name [regsub {/[^/]*$} $pin_name {}]
  set name [regsub -all {\[[0-9]+\]} $name {}]
  set name [regsub -all {_[0-9]+_?$} $name {}]
  set name [regsub -all {\\} $name {}]
  return $name
}

foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -group_path_count $group_count -endpoint_path_count 1 -slack_max $slack_bound]
  puts "SHORTFALL $kind: [llength $paths] endpoints with slack below $slack_bound ps"
  set classes {}
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set key "[endpoint_class $path] [get_full_name [get_property $path endpoint_clock]] [stage_of $end]"
    set slack [get_property $path slack]
    # names only: a path object does not outlive the next report
    set first [list [get_full_name [get_property $path startpoint]] $end]
    if { ![dict exists $classes $key] } {
      dict set classes $key [list $slack 0 $first]
    }
    lassign [dict get $classes $key] worst count worst_path
    if { $slack <= $worst } {
      set worst $slack
      set worst_path $first
    }
    dict set classes $key [list $worst [expr { $count + 1 }] $worst_path]
  }
  set rows {}
  dict for {key value} $classes {
    lappend rows [list $key {*}$value]
  }
  foreach row [lsort -real -index 1 $rows] {
    lassign $row key worst count ends
    puts [format "SHORTFALL %s %-70s worst %8.1f ps  endpoints %5d  from %s" $kind $key $worst $count [lindex $ends 0]]
  }
  set shown 0
  foreach row [lsort -real -index 1 $rows] {
    if { $shown >= $worst_paths } { break }
    incr shown
    set end [lindex $row 3 1]
    set to [get_pins -quiet $end]
    if { $to == {} } { set to [get_ports $end] }
    report_checks -path_delay $kind -to $to -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1
  }
}
report_tns
report_wns
puts DONE
