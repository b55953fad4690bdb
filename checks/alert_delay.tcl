source [file join [file dirname [info script]] timing.tcl]

# ALERT PATH
# The delay from the sensor pin to the port, for a rising and a falling alert.
set alert [get_pins u_droop_sensor/alert]
set port [get_ports droop_alert]
if { [llength $alert] != 1 || [llength $port] != 1 } {
  error "no u_droop_sensor/alert pin or droop_alert port"
}
set delay -1
foreach edge {rise fall} {
  set path [find_timing_paths -${edge}_through $alert -to $port -path_delay max -unconstrained]
  if { [llength $path] != 1 } {
    error "no $edge path from u_droop_sensor/alert to droop_alert"
  }
  set start {}
  set end {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if { [dict exists $missing_parasitics $name] } {
      error "no parasitics on the alert path's net at $name"
    }
    if { $name == "u_droop_sensor/alert" } {
      set start [get_property $point arrival]
    }
    if { $name == "droop_alert" } {
      set end [get_property $point arrival]
    }
  }
  if { ![string is double -strict $start] || ![string is double -strict $end] } {
    error "the $edge path has no arrival at the alert pin or the port"
  }
  puts [format "%s alert: %.1f ps at the pin, %.1f ps at the port" $edge $start $end]
  set delay [expr { max($delay, $end - $start) }]
}
report_checks -through $alert -to $port -fields {slew cap fanout} -digits 1

puts [format "FIGURE alert_delay_ps %.1f" $delay]
set delay_limit [limit ALERT_MAX_PS 120.0]
set misses {}
if { $delay > $delay_limit } {
  lappend misses [format "alert delay %.1f ps over %.1f ps" $delay $delay_limit]
}
verdict $misses
