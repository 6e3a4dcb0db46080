# On-chip variation for the check arcs of a timing model
#
# write_timing_model times the setup and hold arcs of the inputs without the
# session's derates, so a level that reads the model would see its inputs about
# 5% of the inner clock and data paths more kindly than its netlist.
# dq_check_margins takes, for each input, the slack that the derates cost its
# worst path, and flow/model_margins.py adds it to the written arcs.

proc dq_port_slack { port min_max } {
  set worst ""
  foreach end [find_timing_paths -from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    return ""
  }
  return [expr { [sta::time_ui_sta $worst] * 1e12 }]
}

proc dq_port_slacks { ports } {
  set slacks {}
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [dq_port_slack $port max] [dq_port_slack $port min]]
  }
  return $slacks
}

proc dq_check_margins { path } {
  # The constraints count the input delays from a register's clock pin, whose
  # latency the derates would move too. The model's arcs count from the clock
  # pin, so each such delay is replaced by 0 from its clock's own edge. OpenSTA
  # cannot remove a delay with a reference pin, only replace it on the same
  # clock, so the sign-off helper's record of them names the clock.
  set replaced {}
  foreach {pin clocks} $::clock_arrival::referenced {
    if { [dict size $clocks] != 1 } {
      error "views: [sta::get_full_name $pin] has input delays on [dict size $clocks] clocks"
    }
    lassign [split [lindex [dict keys $clocks] 0] ,] clock
    set_input_delay 0 -clock [sta::get_name $clock] [get_ports [sta::get_full_name $pin]]
    lappend replaced [sta::get_full_name $pin]
  }
  set inputs [all_inputs -no_clocks]

  # the other inputs start at every clock's edge
  set others [lmap port $inputs { expr { [get_full_name $port] in $replaced ? [continue] : $port } }]
  set add {}
  foreach clock [all_clocks] {
    if { [llength $others] } {
      set_input_delay 0 -clock $clock {*}$add $others
    }
    set add -add_delay
  }

  set derated [dq_port_slacks $inputs]
  unset_timing_derate
  set plain [dq_port_slacks $inputs]

  set channel [open $path w]
  set counted 0
  dict for {name slacks} $derated {
    lassign $slacks derated_setup derated_hold
    lassign [dict get $plain $name] plain_setup plain_hold
    if { $derated_setup eq "" && $derated_hold eq "" } {
      continue
    }
    set setup [expr { $derated_setup eq "" ? 0 : $plain_setup - $derated_setup }]
    set hold [expr { $derated_hold eq "" ? 0 : $plain_hold - $derated_hold }]
    puts $channel [format "%s\t%.3f\t%.3f" $name $setup $hold]
    incr counted
  }
  close $channel
  puts "views: check margins of $counted inputs written to $path"
}
