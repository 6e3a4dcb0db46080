# dq_quant, scan shift mode (ps, fF)

# Both clocks shift at 100 MHz. They stay separate clocks, because each chain
# holds flops of one clock only and the trees are built apart.

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# Scan enable is high while shifting, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dq_quant_common.tcl]

# scan pins, 40% of the shift period for the tester on each side
set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$cfg_clock -max 4000 $cfg_scan_in
set_input_delay {*}$cfg_clock -min 0 $cfg_scan_in
set_output_delay {*}$cfg_clock -max 4000 $cfg_scan_out
set_output_delay {*}$cfg_clock -min 0 $cfg_scan_out
