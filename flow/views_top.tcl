# One view of a final level for chip integration: abstract LEF, parasitics,
# the Liberty model of one corner, or the resolved SDC of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(DQ_VIEW_DB)
source $::env(SET_RC_TCL)

set view $::env(DQ_VIEW)
set output $::env(DQ_VIEW_OUTPUT)

if { $view == "lef" } {
  # Every layer that the block uses, M7 included, is obstructed, so the chip
  # routes across it on M8 and M9 only.
  source [file join [file dirname [info script]] abstract_lef.tcl]
  dq_abstract_lef $output 1
  exit
}

if { $view == "spef" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $output
  exit
}

if { $view ni {liberty sdc} } {
  utl::error FLW 950 "unknown view $view"
}

# The SDC asks for the mean clock arrival, so the parasitics come first. They
# are read again after it, because a load set after an arrival was asked for
# is timed wrongly until then.
read_spef $::env(DQ_VIEW_SPEF)

# write_timing_model would count the driving cell into every arc, the clock
# port's too, so the model's session reads the constraints without it.
if { $view == "liberty" } {
  proc ::set_driving_cell { args } {
    puts "views: set_driving_cell left out of the timing model"
  }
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
if { $view == "liberty" } {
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
    # OpenROAD reads the command of every frame as a list when it checks an
    # exception, and a {*} in that command breaks it.
    uplevel 1 [linsert $args 0 ::dq_set_max_delay]
  }
}

set ::clock_tree_built 1
foreach sdc $::env(DQ_VIEW_SDC) {
  read_sdc $sdc
}
rename ::set_case_analysis {}
if { $view == "liberty" } {
  rename ::set_max_delay {}
  rename ::dq_set_max_delay ::set_max_delay
}
foreach case $held_cases {
  sta::set_case_analysis {*}$case
}
read_spef $::env(DQ_VIEW_SPEF)
report_parasitic_annotation

if { $view == "sdc" } {
  write_sdc -no_timestamp -digits 4 $output
  exit
}

if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 951 "a timing model needs exactly one corner, not $::env(CORNERS)"
}
# the model carries no source latency of its own
set_clock_latency -source 0 [all_clocks]

# write_timing_model adds the driver's delay into each table load to an
# arrival that already drove the session's load, so the outputs carry none.
set_load 0 [all_outputs]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(DQ_VIEW_CORNER) \
  -cell_name $::env(DESIGN_NAME) $output

# A bounded crossing has no clock edge to be timed against, so its arcs must
# carry the bound's own terms, data path and setup without any clock latency.
# write_timing_model times it as a setup check at its capture clock instead,
# which counts the capture tree in the port's favour (about 645 ps at SS).
proc dq_bounded_ends { port side } {
  set ends [find_timing_paths $side $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    if { ![$end is_path_delay] } {
      utl::error FLW 974 "[get_full_name $port] is bounded but also reaches a clocked check"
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
set margins $::env(RESULTS_DIR)/views_[file rootname [file tail $output]].margins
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
    utl::error FLW 975 "no pin $name in the timing model"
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
  utl::error FLW 976 "pin $name is not closed in the timing model"
}

set channel [open $output]
set text [read $channel]
close $channel
if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
  utl::error FLW 970 "the timing model $output is not in ps"
}

dict for {name need} $bounded_checks {
  lassign [dq_pin_group $text $name] first last
  set group [string range $text $first $last]
  if { [regexp {timing_type : (?!setup_|recovery_)} $group] } {
    utl::error FLW 971 "bounded input $name has arcs other than setup in $output"
  }
  if { [regexp -all {_constraint\(} $group] == 0 || [regexp -all {_constraint\(} $group] != [regexp -all {_constraint\(scalar\)} $group] } {
    utl::error FLW 972 "bounded input $name has no scalar setup arc in $output"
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
    utl::error FLW 973 "bounded output $name has no clock-to-output table in $output"
  }
  append moved [string range $group $position end]
  set text [string replace $text $first $last $moved]
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "views: [dict size $bounded_checks] bounded inputs and [dict size $bounded_launch] bounded outputs carry their bound in $output"
