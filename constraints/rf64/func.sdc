# CLOCKS

set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]

# The divider's gate passes every second rising edge of clk and holds each high phase for half a clk period,
# so axi_clk takes clk edges 1, 2 and 5 at the gate output.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clk_div.u_gate.u_icg/GCLK]
set axi_period [expr {2 * $clk_period}]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# TEST CONTROLS

# Functional mode holds scan shift off and keeps the reset synchronisers and the divider gate in use.
# The layout flow may export SCAN_FREE=1 to leave them free, so that shift paths share its hold repair.
if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)} {
    set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
} else {
    set test_inputs {}
    # Scan shift off, synchronisers and divider gate in use.
    set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# fetch
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports {fetch_valid fetch_addr[*] fetch_redirect}]
set_input_delay {*}$core -min 0 [get_ports {fetch_valid fetch_addr[*] fetch_redirect}]
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports fetch_ready]
set_output_delay {*}$core -min 0 [get_ports fetch_ready]

# prediction
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports pred_*]
set_output_delay {*}$core -min 0 [get_ports pred_*]

# execute resolution
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports exe_*]
set_input_delay {*}$core -min 0 [get_ports exe_*]

# commit and flush
set commit_inputs [get_ports -filter "direction == input" {commit_* flush_*}]
set_input_delay {*}$core -max [expr {0.55 * $clk_period}] $commit_inputs
set_input_delay {*}$core -min 0 $commit_inputs
set_output_delay {*}$core -max [expr {0.55 * $clk_period}] [get_ports commit_ready]
set_output_delay {*}$core -min 0 [get_ports commit_ready]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output && name != s_axi_phase" s_axi_*]
set_input_delay {*}$axi -max [expr {0.40 * $axi_period}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {0.40 * $axi_period}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# divider phase, registered on clk
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports s_axi_phase]
set_output_delay {*}$core -min 0 [get_ports s_axi_phase]

# scan
if {[llength $test_inputs]} {
    set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $test_inputs
    set_input_delay {*}$core -min 0 $test_inputs
}
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# RESETS

# Both resets are asynchronous and reach only the first stages of their synchronisers. The bound of one clk
# period keeps the two synchronisers of axi_rst_n (clk and axi_clk) within a cycle of each other.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n axi_rst_n}]
# Asynchronous inputs have no hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# SENSOR ALERT

# clock-to-alert delay of the sensor's view at each corner, at 50 ps of clock slew and 4 fF
if {[info exists SIGNOFF_ROLE]} { set role $SIGNOFF_ROLE } else { set role slow }
set alert_clock_to_output [dict get {slow 51 typical 37 fast 28} $role]

# The alert pin cannot start a path, so the bound starts at the sensor's clock pin and allows 120 ps from the
# alert pin to the port on top of the clock-to-alert delay.
set_max_delay -ignore_clock_latency [expr {120 + $alert_clock_to_output}] -from [get_pins u_droop_sensor/clk] -to [get_ports droop_alert]
# The core's clock stretcher takes the alert without a clock, so it has no hold requirement.
set_false_path -hold -to [get_ports droop_alert]
