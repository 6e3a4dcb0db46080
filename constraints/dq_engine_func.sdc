# dq_engine, functional mode (ps, fF)

# clk_core, 850 MHz
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Scan enable is low in functional operation. Shift mode times it high.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dq_engine_common.tcl]

# scan pins, which reach top pins as the lanes do
set_input_delay {*}$core_clock -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
