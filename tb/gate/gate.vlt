`verilator_config
// the power dump holds the nets of the netlists only
tracing_off -file "*cells/asap7_icg.sv"
tracing_off -file "*models/fake*"
