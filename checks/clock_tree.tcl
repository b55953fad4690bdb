source [file join [file dirname [info script]] timing.tcl]

# Insertion is the nominal arrival of the rising edge at each clock pin, so
# the derates of the timing margin are set aside here.
unset_timing_derate

set clock_nets_missing 0
dict for {name pin} $missing_parasitics {
  if { [sta::is_clock $pin] } {
    incr clock_nets_missing
  }
}
if { $clock_nets_missing > 0 } {
  error "$clock_nets_missing clock nets have no parasitics"
}

# SINKS
# Flops, SRAM clock pins and the sensor. Each SRAM is assumed to add 50 ps
# inside, which counts towards its domain's skew.
set sram_inside 50.0
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -quiet {*/rclk */wclk */clk}] {
  dict set sinks [get_full_name $pin] $pin
}

set limits [dict create \
  flop [limit FLOP_INSERTION_MAX_PS 350.0] \
  axi_flop [limit AXI_INSERTION_MAX_PS 420.0] \
  sram [limit SRAM_INSERTION_MAX_PS 300.0] \
  sensor [limit SENSOR_INSERTION_MAX_PS 350.0]]
set skew_limit [limit CLOCK_SKEW_MAX_PS 80.0]

set misses {}
set over {}
set latest_by_kind {}
set earliest_by_kind {}
set domains {}
set count [dict create flop 0 axi_flop 0 sram 0 sensor 0]
dict for {name pin} $sinks {
  set master [get_property [$pin instance] ref_name]
  if { $master == $::env(CHECK_SRAM_MASTER) } {
    set kind sram
  } elseif { $master == "droop_sensor" } {
    set kind sensor
  } elseif { [get_property $pin is_register_clock] } {
    set kind flop
  } else {
    continue
  }
  # Spare flops have their clock pin tied low and are no sinks of the tree.
  set tied 0
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if { [string match TIE* [get_property [$driver instance] ref_name]] } {
      set tied 1
    }
  }
  if { $tied } {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [lsearch -exact $clocks axi_clk] >= 0 } {
    set domain axi_clk
  } elseif { [lsearch -exact $clocks clk] >= 0 } {
    set domain clk
  } else {
    lappend misses "$name has no clock"
    continue
  }
  if { $kind == "flop" && $domain == "axi_clk" } {
    set kind axi_flop
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $domain] 0] waveform] 0]]
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    lappend misses "$name has no clock arrival"
    continue
  }
  set insertion [expr { $arrival - $edge }]
  dict incr count $kind
  if { $insertion > [dict get $limits $kind] } {
    lappend over [list $insertion $name $kind]
  }
  if { ![dict exists $latest_by_kind $kind] || $insertion > [lindex [dict get $latest_by_kind $kind] 0] } {
    dict set latest_by_kind $kind [list $insertion $name]
  }
  if { ![dict exists $earliest_by_kind $kind] || $insertion < [dict get $earliest_by_kind $kind] } {
    dict set earliest_by_kind $kind $insertion
  }
  set effective [expr { $kind == "sram" ? $insertion + $sram_inside : $insertion }]
  dict lappend domains $domain [list $effective $name]
}

# REPORT
dict for {kind number} $count {
  if { $number == 0 } {
    lappend misses "no $kind clock pins found"
    continue
  }
  lassign [dict get $latest_by_kind $kind] worst name
  puts [format "%-8s %5d pins, %.1f to %.1f ps, latest at %s (limit %.0f)" $kind $number [dict get $earliest_by_kind $kind] \
    $worst $name [dict get $limits $kind]]
  puts [format "FIGURE %s_insertion_max_ps %.1f" $kind $worst]
}
puts "domain skew counts each SRAM pin [format %.0f $sram_inside] ps later, for the macro's own insertion"
foreach domain {clk axi_clk} {
  if { ![dict exists $domains $domain] } {
    lappend misses "no sinks in $domain"
    continue
  }
  set ranked [lsort -real -index 0 [dict get $domains $domain]]
  lassign [lindex $ranked 0] earliest earliest_pin
  lassign [lindex $ranked end] latest latest_pin
  set skew [expr { $latest - $earliest }]
  puts [format "%-8s %5d sinks, %.1f ps at %s to %.1f ps at %s" $domain [llength $ranked] \
    $earliest $earliest_pin $latest $latest_pin]
  puts [format "FIGURE %s_insertion_max_ps %.1f" $domain $latest]
  puts [format "FIGURE %s_insertion_min_ps %.1f" $domain $earliest]
  puts [format "FIGURE %s_skew_ps %.1f" $domain $skew]
  if { $skew > $skew_limit } {
    lappend misses [format "%s skew %.1f ps over %.0f ps" $domain $skew $skew_limit]
  }
}
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $item insertion name kind
  lappend misses [format "%s %s at %.1f ps, over %.0f ps" $kind $name $insertion [dict get $limits $kind]]
}
if { [llength $over] > 10 } {
  lappend misses "[expr { [llength $over] - 10 }] more pins over their limits"
}
verdict $misses
