source [file join [file dirname [info script]] timing.tcl]

# CORNER
# One corner's libraries per session, because with several corners loaded a
# fast view can be timed with slow delays. The make target runs this script
# once for each corner.
set corner [setting CHECK_CORNER]
set corner_tags {slow SS fast FF}
if { ![dict exists $corner_tags $corner] } {
  verdict [list "CHECK_CORNER is '$corner', not slow or fast"]
}
set tag [dict get $corner_tags $corner]
set misses {}
foreach lib [setting CHECK_LIBS] {
  set name [file tail $lib]
  if { [string match asap7sc7p5t_* $name] && ![string match *_${tag}_* $name] } {
    lappend misses "$name is not a $corner library"
  }
  if { [string match droop_sensor_* $name] && $name != "droop_sensor_[string tolower $tag].lib" } {
    lappend misses "$name is not the sensor's $corner view"
  }
}
if { $parasitics == "signoff" && [file tail [setting CHECK_SPEF]] != "$tag.spef" } {
  lappend misses "[setting CHECK_SPEF] is not the sign-off SPEF of the $corner corner"
}
if { $misses != {} } {
  verdict $misses
}
puts "corner: $corner"

# Arrivals are nominal, as for insertion, so the derates are set aside.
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

# SRAM CLOCK PINS
proc pin_net { pin } {
  set net [get_nets -quiet -of_objects $pin]
  return [expr { $net == {} ? "none" : [get_full_name $net] }]
}

proc clock_source { pin } {
  # the net ahead of the pin's clock gate, or the pin's own net
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] == 1 } {
    set gate_clock [get_pins -quiet [get_full_name [$driver instance]]/CLK]
    if { [get_property $driver lib_pin_name] == "GCLK" && [llength $gate_clock] == 1 } {
      return [pin_net $gate_clock]
    }
  }
  return [pin_net $pin]
}

set srams [lsort [lmap cell [get_cells -quiet -filter "ref_name == $::env(CHECK_SRAM_MASTER)" *] { get_full_name $cell }]]
if { [llength $srams] != 17 } {
  lappend misses "[llength $srams] $::env(CHECK_SRAM_MASTER) instances, 17 expected"
}

set bound [limit SRAM_CLOCK_DIFFERENCE_MAX_PS 10.0]
set worst -1.0
set worst_sram {}
foreach sram $srams {
  set arrivals {}
  foreach name {rclk wclk} {
    set pin [get_pins -quiet $sram/$name]
    set arrival {}
    if { [llength $pin] == 1 && [get_property $pin clocks] != {} } {
      set arrival [get_property $pin arrival_max_rise]
    }
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      lappend misses "$sram/$name has no clock arrival"
      set arrival {}
    }
    lappend arrivals $arrival
  }
  lassign $arrivals read write
  if { $read == {} || $write == {} } {
    continue
  }
  set difference [expr { $read - $write }]
  set read_pin [get_pins $sram/rclk]
  set write_pin [get_pins $sram/wclk]
  if { [pin_net $read_pin] == [pin_net $write_pin] } {
    set hung "one net"
  } elseif { [clock_source $read_pin] == [clock_source $write_pin] } {
    set hung "gates on [clock_source $read_pin]"
  } else {
    set hung "gates on [clock_source $read_pin] and [clock_source $write_pin]"
  }
  puts [format "sram %-26s rclk %6.1f ps  wclk %6.1f ps  rclk-wclk %+6.1f ps  %s" $sram $read $write $difference $hung]
  if { abs($difference) > $worst } {
    set worst [expr { abs($difference) }]
    set worst_sram $sram
  }
  if { abs($difference) > $bound } {
    lappend misses [format "%s rclk and wclk %.2f ps apart at %s, over %.1f ps" $sram [expr { abs($difference) }] $corner $bound]
  }
}

# REPORT
if { $worst_sram != {} } {
  puts [format "FIGURE sram_clock_difference_%s_ps %.1f at %s (bound %.1f)" $corner $worst $worst_sram $bound]
}
verdict $misses
