# Worst slack at every port of a level, on its netlist or on its timing model (OpenSTA)

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_timing: $name is not set"
  }
  return $::env($name)
}

proc optional {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set libraries [require PORT_LIBS]
set netlists [require PORT_VERILOG]
set top [require PORT_TOP]
set port_list [require PORT_LIST]
set output [require PORT_OUTPUT]
set load [require PORT_LOAD_FF]
set spef [optional PORT_SPEF ""]
set engine_spef [optional PORT_ENGINE_SPEF ""]
set engines [optional PORT_ENGINES ""]
foreach file [concat $libraries $netlists [list $port_list] $spef $engine_spef] {
  if {![file readable $file]} { error "port_timing: cannot read $file" }
}
file delete $output

suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  error "port_timing: $top does not link"
}
set unlinked 0
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $instance liberty_cell] eq "NULL"} { incr unlinked }
}
if {$unlinked} {
  error "port_timing: $unlinked instances have no Liberty cell"
}

# parasitics, the level's nets and then each engine copy at its own path
if {$spef ne ""} {
  read_spef $spef
  if {$engine_spef ne ""} {
    foreach engine $engines {
      read_spef -path $engine $engine_spef
    }
  }
}

# ports, with the clock that the model relates each one to
set ports {}
set channel [open $port_list]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "port_timing: $port_list: [llength $fields] fields, not 6: $line"
  }
  lappend ports $fields
}
close $channel

# clocks
# Each clock starts at its pin with no source latency, as the model's arcs do.
# The two clocks are asynchronous, so every arc is timed against its own clock.
set periods {clk_core 1176 clk_cfg 5000}
set clocks [lsort -unique [lmap port $ports { lindex $port 2 }]]
foreach clock $clocks {
  if {$clock eq "-"} continue
  if {![dict exists $periods $clock]} { error "port_timing: no period for $clock" }
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] { list -group [get_name $clock] }]]
}

# on-chip variation as in sign-off, and 10% on the ring macros' typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ring [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $ring]} {
  set_timing_derate -early -cell_delay 0.90 $ring
  set_timing_derate -late -cell_delay 1.10 $ring
}

# functional mode, ideal inputs and a fixed load
set_case_analysis 0 [get_ports scan_en]
set_load $load [all_outputs]
foreach port $ports {
  lassign $port name direction clock class
  if {$clock eq "-" || $class eq "clock"} continue
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

# Crossings keep the bound and the freedom from hold that the level's SDC gives
# them, because they have no clock edge to be checked against. A port without
# arcs gets no bound, since the model's bare pin would end a bounded path.
foreach port $ports {
  lassign $port name direction clock class bound hold
  if {$clock eq "-"} continue
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  if {$bound ne "-"} {
    set_max_delay -ignore_clock_latency $bound $side [get_ports $name]
  }
  if {$hold eq "false"} {
    set_false_path -hold $side [get_ports $name]
  }
}

proc worst_slack {direction name min_max} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $side [get_ports $name] -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

# setup and hold from each input, latest and earliest arrival at each output
set channel [open $output w]
foreach port $ports {
  lassign $port name direction clock class bound hold
  if {$class eq "clock"} continue
  puts $channel [join [list $name $direction $clock $class [worst_slack $direction $name max] [worst_slack $direction $name min] $bound $hold] \t]
}
close $channel
puts "port_timing: [llength $ports] ports of $top written to $output"
