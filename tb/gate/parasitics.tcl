# Parasitics of one level for the power runs

read_db $::env(GATE_DB)
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}

# Before routing the wires are estimated from placement, which is what the
# flow's own timing uses at that stage.
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(GATE_SPEF)
  set source extracted
} else {
  estimate_parasitics -placement -spef_file $::env(GATE_SPEF)
  set source "estimated from placement"
}

# the clock tree builder names its buffers clkbuf_*
set tree "ideal clocks"
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set tree "clock tree"
    break
  }
}

set output [open $::env(GATE_SPEF).source w]
puts $output "$source, $tree"
close $output
puts "parasitics: $source, $tree, [file size $::env(GATE_SPEF)] bytes"
