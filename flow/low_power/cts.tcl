# The hook of the 950 MHz grade holds back every macro clock pin and the port
# buffers. Here the SRAM pins hang on their clock gates, so they are joined
# to them again, and the gates' own clock pins are held back in their place:
# after the tree each gate is hung on the register tree at the arrival that
# brings its SRAM pin to the target of release 1.2.
source [file join [file dirname [file dirname [file normalize [info script]]]] 950 cts.tcl]

# SRAM CLOCK GATES
set block [ord::get_db_block]
set sensor_pins {}
set ::gate_clock_pins {}
foreach pin $::macro_clock_pins {
  lassign $pin inst pin_name net_name
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || ![string match ICG* [[$driver getMaster] getName]] } {
    lappend sensor_pins $pin
    continue
  }
  [$inst findITerm $pin_name] connect $net
  set clock_pin [$driver findITerm CLK]
  lappend ::gate_clock_pins [list $driver $inst $pin_name [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
set ::macro_clock_pins $sensor_pins
if { [llength $::gate_clock_pins] != 34 } {
  utl::error FLW 984 "[llength $::gate_clock_pins] SRAM clock gates held back, 34 expected"
}
utl::info FLW 985 "[llength $::gate_clock_pins] SRAM clock gates held back from the tree, [llength $sensor_pins] other macro pins"
