# CLOCKS

# In shift mode the divider gate is held open, so the AXI registers run on clk and axi_clk is not defined.
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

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

# scan_mode is static high for the whole test, which bypasses the reset synchronisers and opens the divider gate.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan chains and enable, driven by the tester on the shift clock
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# resets, driven by the tester on the shift clock while the synchronisers are bypassed
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {rst_n axi_rst_n}]

# functional ports, which capture cycles also sample
set functional_inputs [get_ports -filter "direction == input" {fetch_* exe_* commit_* flush_* s_axi_*}]
set functional_outputs [get_ports -filter "direction == output" {fetch_* pred_* commit_* s_axi_*}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# SENSOR ALERT

# clock-to-alert delay of the sensor's view at each corner, at 50 ps of clock slew and 4 fF
if {[info exists SIGNOFF_ROLE]} { set role $SIGNOFF_ROLE } else { set role slow }
set alert_clock_to_output [dict get {slow 51 typical 37 fast 28} $role]

# The alert pin cannot start a path, so the bound starts at the sensor's clock pin and allows 120 ps from the
# alert pin to the port on top of the clock-to-alert delay.
set_max_delay -ignore_clock_latency [expr {120 + $alert_clock_to_output}] -from [get_pins u_droop_sensor/clk] -to [get_ports droop_alert]
# The core's clock stretcher takes the alert without a clock, so it has no hold requirement.
set_false_path -hold -to [get_ports droop_alert]
