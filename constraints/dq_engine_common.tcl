# dq_engine constraints shared by every mode, read after the mode's clock and case analysis (ps, fF)

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The survivor ring macros have a typical view only, so they get 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# pins
# The flow writes the engine's timing views with DQ_TIMING_VIEWS set, and then the inputs
# get no driving cell, because write_timing_model would add its delay to every arc.
if {![info exists ::env(DQ_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# west lane: the top's 470 ps plus 80 ps for its input buffer, wire and clock offset
set lane_inputs [get_ports {coef_valid coef_data[*] coef_first coef_size[*] coef_comp[*] coef_qp[*] coef_last[*] coef_ctx}]
set_input_delay {*}$core_clock -max 550 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs
set_output_delay {*}$core_clock -max 550 [get_ports coef_ready]
set_output_delay {*}$core_clock -min 0 [get_ports coef_ready]

# east lane: the top's 530 ps plus 120 ps across the shared column
set lane_outputs [get_ports {lvl_valid lvl_data[*] lvl_first lvl_last}]
set_output_delay {*}$core_clock -max 650 $lane_outputs
set_output_delay {*}$core_clock -min 0 $lane_outputs

# shared part, a flop on each side: 600 ps for the top's flop and route
set shared_inputs [get_ports {rst_core_n cfg_enable cfg_scale_we cfg_scale_index[*] cfg_scale_data[*] lam_data[*] tbl_we tbl_row[*] tbl_data[*] pass_done pass_buf ctx_loading[*] ctx_load_start[*]}]
set_input_delay {*}$core_clock -max 600 $shared_inputs
set_input_delay {*}$core_clock -min 0 $shared_inputs
set shared_outputs [get_ports {lam_req lam_qp[*] pass_req pass_req_buf proto_error}]
set_output_delay {*}$core_clock -max 600 $shared_outputs
set_output_delay {*}$core_clock -min 0 $shared_outputs
