source [file join [file dirname [file dirname [file normalize [info script]]]] global_route.tcl]

# PORT BUFFERS
# In the compact outline the timing-driven repairs of global placement took
# the buffer of axi_rst_n away and hung an inverter and logic on the port net,
# which the clock-tree hook then refused. The ports are therefore buffered
# here and each port net is held from the start, so that no repair can take a
# buffer away or hang logic on a port, while repair may still size the
# buffers (the buffer of droop_alert needs it). The flow's own port buffering
# is off (DONT_BUFFER_PORTS).
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
buffer_ports

set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] == "clk" } {
    continue
  }
  set others [$net getITerms]
  if { [llength $others] != 1 } {
    continue
  }
  set inst [[lindex $others 0] getInst]
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  $net setDoNotTouch 1
  incr held
}
if { $held < 500 } {
  utl::error FLW 1031 "only $held port buffers found after port buffering"
}
utl::info FLW 1032 "$held port nets held from global placement on"
