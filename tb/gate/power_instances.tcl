# Per-instance power listing of the design in memory, for the power report

# A pin counts as annotated when the dump gave it an activity, which is what
# report_activity_annotation counts. The activity that OpenSTA charges can
# still come from elsewhere: the clock's own where it propagates nothing, and
# none at all on pins that its propagation never reaches.
proc list_pins { listing level name cell flags power iterator } {
  global unannotated
  set counts [dict create pins 0 annotated 0 vcd 0 clock 0 unknown 0 clock_pins 0 clock_annotated 0]
  while { [$iterator has_next] } {
    set pin [$iterator next]
    if { [lsearch -exact {input output bidirect tristate} [get_property $pin direction]] < 0 } {
      continue
    }
    set annotated [expr { ![dict exists $unannotated [get_full_name $pin]] }]
    set origin [lindex [get_property $pin activity] 2]
    dict incr counts pins
    dict incr counts annotated $annotated
    if { [lsearch -exact {vcd clock unknown} $origin] >= 0 } {
      dict incr counts $origin
    }
    if { [sta::is_clock $pin] } {
      dict incr counts clock_pins
      dict incr counts clock_annotated $annotated
    }
  }
  $iterator finish
  puts $listing [join [list $level $name $cell {*}$flags {*}[dict values $counts] {*}$power] "\t"]
}

# The flags follow report_power's grouping: an instance whose every output is on
# the clock network counts as clock power, whatever its cell.
proc list_instance { listing level instance } {
  if { [get_property $instance is_hierarchical] } {
    error "power listing: [get_full_name $instance] is a hierarchy below a hierarchy"
  }
  set outputs 0
  set clock_outputs 0
  set register 0
  foreach pin [get_pins -of_objects $instance] {
    if { [lsearch -exact {output bidirect tristate} [get_property $pin direction]] >= 0 } {
      incr outputs
      incr clock_outputs [sta::is_clock $pin]
    }
    if { [get_property $pin is_register_clock] } {
      set register 1
    }
  }
  set flags [list [expr { [get_property $instance is_macro] || [get_property $instance is_memory] }] \
    [get_property $instance is_clock_gate] [expr { $clock_outputs == $outputs }] $register \
    [expr { [get_property $instance is_buffer] || [get_property $instance is_inverter] }]]
  list_pins $listing $level [get_full_name $instance] [get_property $instance ref_name] $flags \
    [sta::instance_power $instance [sta::cmd_scene]] [$instance pin_iterator]
}

# pins without activity from the dump
set unannotated_file [file rootname $::env(POWER_INSTANCES)].unannotated.txt
report_activity_annotation -report_unannotated > $unannotated_file
set unannotated [dict create]
set input [open $unannotated_file]
set listed 0
while { [gets $input line] >= 0 } {
  if { $listed } {
    dict set unannotated [string trim $line] 1
  } elseif { [string trim $line] == "Unannotated pins:" } {
    set listed 1
  }
}
close $input
if { !$listed } {
  error "power listing: no list of unannotated pins in $unannotated_file"
}

set listing [open $::env(POWER_INSTANCES) w]
puts $listing "# vcd $::env(POWER_VCD)"
puts $listing "# liberty $::env(POWER_LIBS)"
foreach clock [all_clocks] {
  puts $listing "# clock [get_name $clock] [get_property $clock period] [sta::unit_scale_abbrev_suffix time]"
}
puts $listing [join {level instance cell macro clock_gate clock_network register buffer_or_inverter
  pins pins_annotated charged_vcd charged_clock charged_none clock_pins clock_pins_annotated
  internal_w switching_w leakage_w total_w} "\t"]

# top ports, the top's own cells, then each engine's
set top [sta::top_instance]
list_pins $listing top ports ports {0 0 0 0 0} {0 0 0 0} [$top pin_iterator]
set children [$top child_iterator]
while { [$children has_next] } {
  set child [$children next]
  if { ![get_property $child is_hierarchical] } {
    list_instance $listing top $child
    continue
  }
  set cells [$child child_iterator]
  while { [$cells has_next] } {
    list_instance $listing [get_name $child] [$cells next]
  }
  $cells finish
}
$children finish
close $listing
