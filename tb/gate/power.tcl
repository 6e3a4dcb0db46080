# Power of the gate-level dq_quant at the typical corner, from one activity dump

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_ENGINE_NETLIST)
link_design dq_quant

create_clock -name clk_core -period $::env(POWER_CORE_PERIOD) [get_ports clk_core]
create_clock -name clk_cfg -period $::env(POWER_CFG_PERIOD) [get_ports clk_cfg]

# parasitics of the top and of every engine instance
read_spef $::env(POWER_TOP_SPEF)
foreach engine [get_cells -filter "ref_name == dq_engine" *] {
  read_spef -path [get_full_name $engine] $::env(POWER_ENGINE_SPEF)
}
if { $::env(POWER_PROPAGATED) } {
  set_propagated_clock [all_clocks]
}

read_vcd -scope dq_quant $::env(POWER_VCD)
report_activity_annotation

# groups and total, in W
report_power
report_power -format json -digits 6 > $::env(POWER_RESULT)

# instance listing for the power report
if { [info exists ::env(POWER_INSTANCES)] } {
  source [file join [file dirname [info script]] power_instances.tcl]
}
