# SCAN FLOP SWAP
# Every DFFHQN becomes an SDFH of the same drive, under the same name. The two
# masters differ in their pins, so each flop is rebuilt rather than resized.
# SI is tied to the flop's own QN until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en net not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if { $scan_master == "NULL" } {
    set scan_master [$db findMaster "SDFHx1_ASAP7_75t_${vt}"]
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if { [dict get $nets QN] != "NULL" } {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}
utl::info FLW 903 "swapped $swapped flops to scan flops"

set plain 0
foreach inst [$block getInsts] {
  if { [string match DFFH* [[$inst getMaster] getName]] } {
    incr plain
  }
}
if { $plain > 0 } {
  utl::error FLW 904 "$plain flops without a scan twin remain"
}
