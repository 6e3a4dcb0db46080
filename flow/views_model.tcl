# Liberty model of the final dq_quant at one corner, on the flat netlist (OpenSTA)

proc require { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "views: $name is not set"
  }
  return $::env($name)
}

set libraries [require DQ_VIEW_LIBS]
set netlists [require DQ_VIEW_NETLISTS]
set top_spef [require DQ_VIEW_SPEF]
set engine_spef [require DQ_VIEW_ENGINE_SPEF]
set engines [require DQ_VIEW_ENGINES]
set sdc [require DQ_VIEW_SDC]
set corner [require DQ_VIEW_CORNER]
set output [require DQ_VIEW_OUTPUT]
set margins [require DQ_VIEW_MARGINS]
foreach file [concat $libraries $netlists $top_spef $engine_spef $sdc] {
  if { ![file readable $file] } {
    error "views: cannot read $file"
  }
}

# libraries and netlists
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
if { ![link_design -no_black_boxes dq_quant] } {
  error "views: the netlists do not link"
}
set unlinked 0
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if { [get_property $instance liberty_cell] == "NULL" } {
    incr unlinked
  }
}
if { $unlinked } {
  error "views: $unlinked instances have no Liberty cell"
}

# The engines are timed as their own netlists, not as their models, because a
# model's check arcs are scalars at an ideal slew and its output tables see the
# lumped load. On the scan chains, whose engine pins see 275 ps of slew at SS,
# that put the top's model up to 54 ps off its netlist.
read_spef $top_spef
foreach engine $engines {
  read_spef -path $engine $engine_spef
}

# Every loaded net must have parasitics. OpenSTA counts a driver without loads
# as unannotated too, so those are let through.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> names partial] } {
  error "views: cannot read the parasitic annotation report:\n$annotation"
}
set bare 0
foreach name [split [string trim $names] \n] {
  set driver [sta::get_port_pin_warn driver [string trim $name]]
  if { $driver == "NULL" } {
    incr bare
    continue
  }
  set connected [$driver connected_pin_iterator]
  while { [$connected has_next] } {
    set other [$connected next]
    if { ![$other is_hierarchical] && [$other is_load] } {
      incr bare
      break
    }
  }
  $connected finish
}
if { $bare || $partial } {
  error "views: $bare loaded nets have no parasitics and $partial are partly annotated"
}
puts "views: parasitics on every loaded net of the top and of [llength $engines] engines"

# write_timing_model would count the driving cell into every arc, the clock
# port's too, so the model's session reads the constraints without it.
proc ::set_driving_cell { args } {
  puts "views: set_driving_cell left out of the timing model"
}

# write_timing_model adds the driver's delay into each table load to an
# arrival that already drove the session's load, so the outputs carry none.
# The constraints' load is dropped as they are read, because an output net
# keeps the load of its first timing in its reduced parasitics, and a later
# set_load 0 left every output arc about 28 ps late at SS.
proc ::set_load { args } {
  puts "views: set_load left out of the timing model"
}

# The kit's clock gate passes no clock in OpenSTA once scan_en is held at 1,
# so in shift mode at_mean_arrival would take the mean over the ungated registers
# alone. Case analysis is held back until the constraints are read, so that
# the mean covers every register in both modes, as in sign-off's timing.
set held_cases {}
proc ::set_case_analysis { args } {
  lappend ::held_cases $args
}

# ports that the constraints bound with set_max_delay -ignore_clock_latency
set bounded {}
rename ::set_max_delay ::dq_set_max_delay
proc ::set_max_delay { args } {
  if { "-ignore_clock_latency" in $args } {
    foreach side {-from -to} {
      set index [lsearch -exact $args $side]
      if { $index < 0 } {
        continue
      }
      foreach object [concat {*}[lindex $args $index+1]] {
        if { [sta::object_type $object] == "Port" } {
          dict set ::bounded [get_full_name $object] $side
        }
      }
    }
  }
  # The exception check reads the command of every frame as a list, and a {*}
  # in that command breaks it.
  uplevel 1 [linsert $args 0 ::dq_set_max_delay]
}

# Here the mean clock arrival counts the engines' registers too, unlike in
# sign-off. The model does not depend on it, because write_timing_model sets
# its own input delays and the check margins count from each clock's edge.
set ::clock_tree_built 1
read_sdc $sdc
rename ::set_case_analysis {}
rename ::set_max_delay {}
rename ::dq_set_max_delay ::set_max_delay
foreach case $held_cases {
  sta::set_case_analysis {*}$case
}

# Each engine's survivor ring macros have a typical view only. The engine's own
# constraints derate them by 10% at every corner, and the top's do not name them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# the model carries no source latency of its own
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dq_quant_$corner -cell_name dq_quant $output

# A bounded crossing has no clock edge to be timed against, so its arcs must
# carry the bound's own terms, data path and setup without any clock latency.
# write_timing_model times it as a setup check at its capture clock instead,
# which counts the capture tree in the port's favour (about 645 ps at SS).
proc dq_bounded_ends { port side } {
  set ends [find_timing_paths $side $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    if { ![$end is_path_delay] } {
      error "views: [get_full_name $port] is bounded but also reaches a clocked check"
    }
  }
  return $ends
}

# inputs: data path and setup, derated, from the port's own arrival
set bounded_checks {}
dict for {name side} $bounded {
  if { $side != "-from" } {
    continue
  }
  foreach end [dq_bounded_ends [get_ports $name] -from] {
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set need [expr { [sta::time_sta_ui [$end data_arrival_time]] - $start + [sta::time_sta_ui [$end margin]] }]
    if { ![dict exists $bounded_checks $name] || $need > [dict get $bounded_checks $name] } {
      dict set bounded_checks $name $need
    }
  }
}

# check margins for on-chip variation
source [file join [file dirname [info script]] model_checks.tcl]
dq_check_margins $margins
exec python3 [file join [file dirname [info script]] model_margins.py] $output $margins >@ stdout

# outputs: the launch clock's latency, without derates as the arcs are written
set bounded_launch {}
dict for {name side} $bounded {
  if { $side != "-to" } {
    continue
  }
  foreach end [dq_bounded_ends [get_ports $name] -to] {
    set latency [expr { [get_property [lindex [get_property $end points] end] arrival] \
      - [sta::time_sta_ui [$end data_arrival_time]] }]
    if { ![dict exists $bounded_launch $name] || $latency < [dict get $bounded_launch $name] } {
      dict set bounded_launch $name $latency
    }
  }
}

# the pin group of a port in the model's text, as the indices of its braces
proc dq_pin_group { text name } {
  set start [string first "pin(\"$name\")" $text]
  if { $start < 0 } {
    error "views: no pin $name in the timing model"
  }
  set depth 0
  for { set index [string first "\{" $text $start] } { $index < [string length $text] } { incr index } {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if { [incr depth -1] == 0 } {
          return [list $start $index]
        }
      }
    }
  }
  error "views: pin $name is not closed in the timing model"
}

set channel [open $output]
set text [read $channel]
close $channel
if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
  error "views: the timing model $output is not in ps"
}

dict for {name need} $bounded_checks {
  lassign [dq_pin_group $text $name] first last
  set group [string range $text $first $last]
  if { [regexp {timing_type : (?!setup_|recovery_)} $group] } {
    error "views: bounded input $name has arcs other than setup in $output"
  }
  if { [regexp -all {_constraint\(} $group] == 0 || [regexp -all {_constraint\(} $group] != [regexp -all {_constraint\(scalar\)} $group] } {
    error "views: bounded input $name has no scalar setup arc in $output"
  }
  regsub -all {values\("[^"]*"\)} $group "values(\"[format %.3f $need]\")" group
  set text [string replace $text $first $last $group]
}

dict for {name latency} $bounded_launch {
  lassign [dq_pin_group $text $name] first last
  set group [string range $text $first $last]
  set moved {}
  set position 0
  while { [regexp -start $position -indices {cell_(?:rise|fall)\([^)]*\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)} $group -> values] } {
    lassign $values from to
    append moved [string range $group $position [expr { $from - 1 }]]
    append moved [join [lmap value [split [string range $group $from $to] ,] {
      format %.5f [expr { [string trim $value] - $latency }] }] ,]
    set position [expr { $to + 1 }]
  }
  if { $position == 0 } {
    error "views: bounded output $name has no clock-to-output table in $output"
  }
  append moved [string range $group $position end]
  set text [string replace $text $first $last $moved]
}

# The flat netlist has no supply ports, so VDD and VSS go back in as the plain
# inputs that the engine models carry too, for chip netlists that tie them.
set first [string first "\n    bus(" $text]
if { $first < 0 } {
  error "views: no bus in the timing model $output"
}
set supplies ""
foreach supply {VDD VSS} {
  append supplies "\n    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
}
set text [string replace $text $first $first "$supplies\n"]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "views: [dict size $bounded_checks] bounded inputs and [dict size $bounded_launch] bounded outputs carry their bound in $output"

# write_timing_model evaluates each output's table at the driver and leaves out
# the resistance of the net to the port. A 1.6 kOhm net on scan_out[14] read
# 9.9 ps early at FF with 10 fF behind it.
exec python3 [file join [file dirname [info script]] model_wires.py] $output $top_spef >@ stdout
