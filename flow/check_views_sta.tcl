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
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
  -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  set lines [split $setup_report \n]
  fail "check_setup: [string trim [lindex $lines 0]] [string trim [lindex $lines 1]]"
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk_cfg clk_core}} {
  fail "the clocks are {$clocks}"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "PASS  sta %s %s  read alone, check_setup clean, setup %+.2f ps, hold %+.2f ps" \
  $mode $corner $setup $hold]
