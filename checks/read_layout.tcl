# INPUTS
# Every input comes from the environment, and a missing one stops the check.
proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file { name } {
  set path [setting $name]
  if { ![file isfile $path] || ![file readable $path] } {
    error "$name: no file $path"
  }
  return $path
}

# a limit may be tightened from the environment, never loosened
proc limit { name value } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    set value [expr { min($value, $::env($name)) }]
  }
  return $value
}

proc verdict { misses } {
  foreach miss $misses {
    puts "miss: $miss"
  }
  if { $misses == {} } {
    puts PASS
  } else {
    puts FAIL
    exit 1
  }
}

# LAYOUT
foreach lef [setting CHECK_LEFS] {
  read_lef $lef
}
if { [info exists read_libraries] && $read_libraries } {
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
}
if { ![info exists layout_def] } {
  set layout_def CHECK_DEF
}
read_def [input_file $layout_def]
set block [ord::get_db_block]
if { ![info exists read_libraries] || !$read_libraries } {
  puts "parasitics: none"
}
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { double($value) / $::dbu }]
}
