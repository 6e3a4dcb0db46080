# The resolved SDC of one mode in a plain OpenSTA session, on the top's netlist with the engines as their models

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_views_sta: $name is not set"
  }
  return $::env($name)
}

proc fail {text} {
  puts "FAIL  sta $::mode $::corner  $text"
  exit 1
}

proc driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  return ""
}

proc single_input {cell} {
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] == 1} { return $inputs }
  return ""
}

proc clock_pin {cell} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} { return $pin }
  }
  return ""
}

proc net_of {pin} {
  if {[sta::object_type $pin] eq "Port"} {
    return [get_nets -quiet [get_full_name $pin]]
  }
  return [get_nets -quiet -of_objects $pin]
}

# The clock pins of the registers that launch the paths into a pin or an output port
proc launchers {pin} {
  set clocks {}
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    if {[sta::object_type $start] eq "Pin"} {
      set clock [clock_pin [get_cells -of_objects $start]]
      if {$clock ne ""} { lappend clocks $clock }
    }
  }
  return $clocks
}

# Whether a clock pin is fed by a clock gate through buffers only
proc behind_gate {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [net_of $pin]
    if {$net eq ""} { return 0 }
    set source [driver $net]
    if {$source eq ""} { return 0 }
    set cell [get_cells -of_objects $source]
    if {[string match ICG* [get_property $cell ref_name]]} { return 1 }
    set pin [single_input $cell]
    if {$pin eq ""} { return 0 }
  }
  return 0
}

set views [require VIEWS_DIR]
set mode [require VIEWS_MODE]
set corner [require VIEWS_CORNER]
set libraries [require VIEWS_LIBS]
set sdc $views/dq_quant_$mode.sdc
set messages [require VIEWS_SDC_LOG]

# libraries, netlist and parasitics
suppress_msg 1212
foreach library [concat $libraries [list $views/dq_engine_$corner.lib]] {
  read_liberty $library
}
read_verilog $views/dq_quant.v
if {![link_design dq_quant]} {
  fail "the netlist does not link"
}
read_spef $views/dq_quant_$corner.spef

# Everything that the SDC reader says goes to its own file, and any warning
# there fails the check, since a name that matches nothing is only a warning.
sta::redirect_file_begin $messages
set status [catch { read_sdc $sdc } message]
sta::redirect_file_end
set channel [open $messages]
set said [string trim [read $channel]]
close $channel
if {$status} {
  fail "the SDC does not read: $message"
}
if {$said ne ""} {
  fail "the SDC reader warns: [lindex [split $said \n] 0]"
}

# constraints as the timer holds them
# The resets have no input delay, only the bound of their synchronizer, so the
# check for missing input delays is left out here.
sta::redirect_string_begin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  fail "check_setup: [lindex [split $setup_report \n] 0]"
}

# The kit's clock gate passes the clock only under its condition on ENA or SE,
# so with scan_en held at 1 the registers behind every gate get no clock here.
# An endpoint whose own register or whose launching register is behind a gate
# is counted, and any other unconstrained endpoint fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoints [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end]
set gated 0
foreach name $endpoints {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set clocks {}
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  } else {
    lappend clocks [clock_pin [get_cells -of_objects $pin]]
  }
  if {$pin ne ""} {
    lappend clocks {*}[launchers $pin]
  }
  if {![llength [lmap clock $clocks { if {$clock ne "" && [behind_gate $clock]} { set clock } else continue }]]} {
    fail "unconstrained, and not behind a clock gate: $name"
  }
  incr gated
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk_cfg clk_core}} {
  fail "the clocks are {$clocks}"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "PASS  sta %s %s  read alone, %d endpoints behind held clock gates, setup %+.2f ps, hold %+.2f ps" \
  $mode $corner $gated $setup $hold]
