# dq_quant constraints shared by every mode, read after the mode's clocks and case analysis (ps, fF)

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The context buffers have a typical view only, so they get 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# coefficient input (west, clk_core)
set coefficient_inputs [get_ports {coef_valid[*] coef_data[*] coef_first[*] coef_size[*] coef_comp[*] coef_qp[*] coef_last[*] coef_ctx[*]}]
set_input_delay {*}$core_clock -max 470 $coefficient_inputs
set_input_delay {*}$core_clock -min 0 $coefficient_inputs
set_output_delay {*}$core_clock -max 470 [get_ports {coef_ready[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {coef_ready[*]}]

# level output (east, clk_core)
set level_outputs [get_ports {lvl_valid[*] lvl_data[*] lvl_first[*] lvl_last[*]}]
set_output_delay {*}$core_clock -max 530 $level_outputs
set_output_delay {*}$core_clock -min 0 $level_outputs

# context-state load (east, clk_core)
set context_inputs [get_ports {ctx_valid ctx_data[*] ctx_buf ctx_last}]
set_input_delay {*}$core_clock -max 590 $context_inputs
set_input_delay {*}$core_clock -min 0 $context_inputs
set_output_delay {*}$core_clock -max 590 [get_ports ctx_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ctx_ready]

# configuration port (south, clk_cfg)
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clock -max 2500 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_clock -max 2500 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# scan chains 0 to 17 hold clk_core flops and chain 18 the clk_cfg flops; the mode sets their budgets
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set cfg_scan_in [get_ports {scan_in[18]}]
set cfg_scan_out [get_ports {scan_out[18]}]

# Crossings between clk_cfg and clk_core and the raw resets. Each is bounded without the
# clock trees, so the bound holds whatever their latencies are, and has no hold check,
# because the capturing flop is a synchronizer or waits for one. A bound from or to a
# cfg_* pin includes the host's 2.5 ns.

# configuration request
# cfg_req feeds only the first stage of u_config.u_request_sync on clk_core.
set_max_delay -ignore_clock_latency 3676 -from [get_ports cfg_req]
set_false_path -hold -from [get_ports cfg_req]

# held write enable, address and data
# The host holds these until cfg_ack, and the clk_core capture flops load them only
# after the synchronized request, at least two core cycles after cfg_req is sampled.
set cfg_held [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_max_delay -ignore_clock_latency 3676 -from $cfg_held
set_false_path -hold -from $cfg_held

# acknowledge
# The core acknowledge enters the first stage of the two-flop synchronizer on clk_cfg.
# Only the data pin is named, so the scan input of the same flop keeps its shift timing.
set ack_first_stage [get_pins {u_config.u_ack_sync.meta*/D}]
set_max_delay -ignore_clock_latency 1176 -to $ack_first_stage
set_false_path -hold -to $ack_first_stage

# read data
# read_data on clk_core is loaded four core cycles before the acknowledge rises and holds
# until cfg_req falls, so the host samples it only after seeing cfg_ack high.
set_max_delay -ignore_clock_latency 3676 -to [get_ports {cfg_rdata[*]}]
set_false_path -hold -to [get_ports {cfg_rdata[*]}]

# resets
# Each raw reset clears only the two asynchronous stages of its synchronizer, and the
# release reaches the logic through the two plain stages after them.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
