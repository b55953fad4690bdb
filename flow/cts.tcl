# CLOCK WIRES
# Clock nets are estimated as M5, which the tree routes on, rather than the
# platform's average of all layers.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs and the sensor a macro tree of their
# own, clocked well apart from the flops. Their clock pins leave the clock net
# here and are hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { [string match *clk [[$iterm getMTerm] getName]] } {
      lappend ::macro_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 970 "[llength $::macro_clock_pins] macro clock pins held back from the tree"
