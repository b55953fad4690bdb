lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# LIBRARIES

# Standard cells at SS in three flavours, macros last since the first file sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/$::env(SRAM_MASTER).lib
read_liberty views/droop_sensor_ss.lib

# CELL CHOICE

# The weakest sizes are barred as in the platform. Every flop must have a scan twin with the same output
# (DFFHQN to SDFH), so DFFHQx4 and the other kinds of register are barred; scan flops, latches and clock
# gates are added only by later steps. SLVT flops would spend the SLVT share on registers.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
    DFFHQN*_ASAP7_75t_SL
}

# REGISTERS

# Registers keep their names and polarity, so that equivalence and the RTL check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN

read_rtl -top bpu {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Each reset pin meets scan_mode in a gate of its own (the bypass net), which stays, so that case analysis
# on scan_mode cuts the raw pin off the registers in functional mode. Merged into the reset logic, the
# bypass leaves timing paths from the pin to hundreds of registers.
set bypass_names {core_reset_pin axi_reset_pin u_clk_div.axi_reset_pin}
set bypass_nets [get_nets -quiet $bypass_names]
if {[llength $bypass_nets] != [llength $bypass_names]} {
    flow_warning "reset bypass nets: found [llength $bypass_nets] of $bypass_names"
}
if {[llength $bypass_nets]} { set_dont_touch $bypass_nets }

synthesize -stages $out_dir/stages

# RESULTS

write_netlist $out_dir/bpu.synth.v
report_results > $out_dir/bpu.results.rpt
report_cell_usage > $out_dir/bpu.cells.rpt
report_estimate > $out_dir/bpu.estimate.rpt
report_checks -path_count 20 > $out_dir/bpu.timing.rpt

# Flavour shares, for the SLVT limit of the specification.
array set flavour {R 0 L 0 SL 0 macro 0}
set registers 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} {
        incr flavour($vt)
    } else {
        incr flavour(macro)
    }
    if {[regexp {^(DFF|SDF)} $ref]} { incr registers }
}
set cells [expr {$flavour(R) + $flavour(L) + $flavour(SL)}]
set report [open $out_dir/bpu.flavours.rpt w]
puts $report [format "cells %d\nregisters %d\nmacros %d" $cells $registers $flavour(macro)]
foreach vt {R L SL} {
    puts $report [format "%-3s %6d %5.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / max($cells, 1)}]]
}
close $report
