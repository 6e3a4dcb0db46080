# dq_quant, functional mode (ps, fF)

# clk_core, 850 MHz
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_cfg, 200 MHz, no phase relation to clk_core
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# Scan enable is low in functional operation. Shift mode times it high.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dq_quant_common.tcl]

# scan pins, with the budget of their chain's clock
set_input_delay {*}$core_clock -max 470 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 470 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$cfg_clock -max 2500 $cfg_scan_in
set_input_delay {*}$cfg_clock -min 0 $cfg_scan_in
set_output_delay {*}$cfg_clock -max 2500 $cfg_scan_out
set_output_delay {*}$cfg_clock -min 0 $cfg_scan_out
