source [file join [file dirname [file dirname [file normalize [info script]]]] cts.tcl]

# PORT BUFFERS
# Timing repair after the tree once moved logic onto the net of fetch_valid,
# which left that port without a buffer. The port nets and the buffers or
# inverters between them and the logic are therefore held from here on.
set held 0
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] == "clk" } {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    lappend others $iterm
  }
  if { [llength $others] == 0 } {
    continue
  }
  set buffers 0
  foreach iterm $others {
    if { [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
      incr buffers
    }
  }
  if { $buffers != [llength $others] || ([$bterm getIoType] == "OUTPUT" && [llength $others] != 1) } {
    lappend missing [$bterm getName]
    continue
  }
  foreach iterm $others {
    [$iterm getInst] setDoNotTouch 1
    incr held
  }
  $net setDoNotTouch 1
}
if { $missing != {} } {
  utl::error FLW 955 "[llength $missing] ports meet logic without a buffer or inverter: [lrange $missing 0 9]"
}
utl::info FLW 956 "$held port buffers held"
