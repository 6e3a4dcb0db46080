# dq_engine, scan shift mode (ps, fF)

# clk_core, 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Scan enable is high while shifting, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dq_engine_common.tcl]

# scan pins, the top's 4 ns plus 1 ns for its buffers and wire
set_input_delay {*}$core_clock -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
