# SUPPLY NETS
# The sensor has a supply of its own, VDD_SNS, which no standard cell joins.
set block [ord::get_db_block]
set sensor_names {}
set sram_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "droop_sensor" } {
    lappend sensor_names [$inst getName]
  } elseif { [[$inst getMaster] getType] == "BLOCK" && [lsearch -exact $sram_masters $master] < 0 } {
    lappend sram_masters $master
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
foreach name $sensor_names {
  add_global_connection -net VDD_SNS -inst_pattern [string map {. \\. [ \\[ ] \\]} $name] \
    -pin_pattern {^VDD_SNS$} -power
}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and a dense M8 and M9 mesh whose M9
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 1.0 -nets {VDD VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays break the deck's cut spacing of 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 arrays fail the GDS check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# Each SRAM draws 2 mW through its M4 supply pins, the largest local current in
# the block. Dense M5 straps cross those pins, and M7 straps over the SRAM take
# the current from the core M6 straps up to M8, since the core M7 pitch leaves
# an SRAM column with one M7 strap of each net or none. At M5 straps 2.16 um
# apart and no M7 of its own the SRAM pins dropped 2.0% (VDD) and 2.2% (VSS) at
# SS in the flow's analysis; with these the worst nodes drop 1.1% and 1.3%.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -grid_over_boundary -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54 -nets {VDD VSS}
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.2 -pitch 2.7 -offset 0.6 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

# SENSOR GRID
# VDD_SNS and VSS get M8 and M9 straps of their own over the sensor. Each M8
# strap crosses the sensor's wide M5 pin of its net, so every pin has two via
# stacks of several cuts a level. The core straps on M5 to M9 stop at the halo,
# which keeps VDD and VSS off the sensor pins.
define_pdn_grid -name sensor -macro -instances $sensor_names -voltage_domains CORE \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
# The M8 straps are 0.6 um wide, since the via stack down to a sensor pin
# leaves an M6 pad as tall as the strap is wide, and M6 may be at most 0.64 um
# tall (M6.W.2; at 1.0 um the deck marked the first VDD_SNS stack).
add_pdn_stripe -grid sensor -layer M8 -width 0.6 -spacing 1.8 -pitch 4.8 -offset 1.0 -nets {VDD_SNS VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0 -nets {VDD_SNS VSS}
add_pdn_connect -grid sensor -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch {0.114 0.114}
