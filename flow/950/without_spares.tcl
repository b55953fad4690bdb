# A copy of a database without its spare cells and their tie nets, for the
# floorplan check, whose chain rule counts every scan flop. The spare flops
# stand on no chain by the plan, which the spares plan check holds.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_g* [$inst getName]] } {
    $inst setDoNotTouch 0
    lappend spares $inst
  }
}
set ties {}
foreach net [$block getNets] {
  if { [string match spare_g*_tie_lo [$net getName]] } {
    $net setDoNotTouch 0
    lappend ties $net
  }
}
foreach inst $spares {
  odb::dbInst_destroy $inst
}
foreach net $ties {
  odb::dbNet_destroy $net
}
set removed [llength $spares]
if { $removed == 0 } {
  error "no spare cells in $::env(LAYOUT_ODB)"
}
puts "removed $removed spare cells"
write_db $::env(LAYOUT_ODB_OUT)
