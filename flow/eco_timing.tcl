# Timing ECO on the routed database: threshold-voltage twins only
#
# ASAP7's L, R and SL cells of one size share every pin and mask shape but the
# threshold implant (their LEF and GDS compared alike), so a swap keeps the
# routing as it is and needs no router. Drivers near the slew limit and setup
# misses get faster twins, hold misses slower twins on their data path, and no
# cell is added or moved. Hold misses that no twin lifts, and slew misses whose
# driver has no faster twin, are listed for the buffers of flow/eco_hold.tcl.
# This session only chooses the swaps: in it the tools' database callbacks
# destroy the wires of every net on a swapped cell, so flow/eco_apply.py makes
# them on the routed database in a plain odb session.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_twins.tcl]

read_db $::env(DQ_ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(DQ_SDC_FILE)
source $::env(SET_RC_TCL)

# The clock ECO's extraction, read for each corner, since with one read the
# fast corner kept the slow corner's wires.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DQ_ECO_SPEF)
}

puts "eco timing: before"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
# setup slack that a cell must keep before it is slowed for hold (ps)
set setup_guard 30

set masters [dq_masters $block]

# name of the twin one threshold slower or faster, or empty
proc dq_twin {master direction} {
  set flavors {SL L R}
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor] } {
    return ""
  }
  set index [expr { [lsearch $flavors $flavor] + ($direction eq "slower" ? 1 : -1) }]
  if { $index < 0 || $index >= [llength $flavors] } {
    return ""
  }
  set twin "$stem[lindex $flavors $index]"
  if { [[ord::get_db] findMaster $twin] eq "NULL" } {
    return ""
  }
  return $twin
}

# The global router's database callbacks fire on every swap and crash without
# its state (GRT addDirtyNet), so the state is built first. No net is routed
# again, since no pin moves.
global_route -start_incremental

proc dq_report_slews {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  return [sta::redirect_string_end]
}

# slew: the extracted bus wires couple far more than the routing estimate that
# repair_design used (run R24: the rate-table bus read 356 ps at SS against 320),
# so drivers over the limit less the margin get a faster twin. These cells are
# not slowed again for hold.
set sped [dict create]
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
for { set round 1 } { $round <= 2 } { incr round } {
  set plan {}
  set slews [dq_report_slews]
  foreach line [split $slews "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name slew] } {
      continue
    }
    # a bit of an engine's bus pin is found only by its plain name
    set pin_name [string map {\\ ""} $pin_name]
    set pin [dq_drivers $pin_name]
    if { [llength $pin] != 1 } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set twin [dq_twin [get_property $cell ref_name] faster]
    if { $twin eq "" || [lsearch -exact -index 0 $plan $name] >= 0 } {
      continue
    }
    lappend plan [list $name $twin $pin_name $slew]
  }
  if { [llength $plan] == 0 } {
    break
  }
  foreach step $plan {
    lassign $step name twin pin_name slew
    puts [format "eco timing: slew %s %s ps, %s to %s" $pin_name $slew $name $twin]
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $twin
    dict set sped $name 1
  }
}
puts "eco timing: [dict size $sped] drivers sped up for slew"
set slews [dq_report_slews]
puts $slews
# A driver still over the limit has no faster twin, and its slew comes from a
# long net (run R35: a BUFx5 of SLVT 120 um east of its ten loads, 329 ps at
# SS in sign-off). It is listed for a repeater half way to its loads.
set repeaters [dict create]
foreach line [split $slews "\n"] {
  if { ![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name slew] } {
    continue
  }
  set pin [dq_drivers [string map {\\ ""} $pin_name]]
  if { [llength $pin] != 1 } {
    continue
  }
  set driver [dq_key [get_full_name $pin]]
  if { ![dict exists $repeaters $driver] } {
    dict set repeaters $driver $slew
    puts "eco timing: slew $pin_name $slew ps is left for a repeater on $driver"
  }
}
set_max_transition 100000 [current_design]

# Setup misses at a clock gate's enable: the gate gets its faster twin, whose
# setup time at SS is about 8 ps shorter (run R35: coef_ctx into the lane's
# port gate missed by 7.6 ps with every data cell on its path already SLVT).
# This comes before the hold rounds, which then see the gate's new clock.
set gates 0
set ends [dq_report -path_delay max -format end -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $setup_margin -digits 2]
foreach line [split $ends "\n"] {
  if { ![regexp {^(\S+)/ENA \((ICG\S+)\)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> gate master slack] } {
    continue
  }
  set twin [dq_twin $master faster]
  if { $twin eq "" } {
    continue
  }
  puts [format "eco timing: setup %s/ENA %s ps, %s to %s" $gate $slack $gate $twin]
  replace_cell [get_cells [dq_escape [dq_key $gate]]] $twin
  incr gates
}
puts "eco timing: $gates clock gates sped up for setup"

# hold: on each path under the margin, the driver with the most setup slack
# gets its slower twin, one cell a path and round
set slowed 0
for { set round 1 } { $round <= 8 } { incr round } {
  set plan {}
  set chosen [dict create]
  set ends [dq_report -path_delay min -format end -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $hold_margin -digits 2]
  foreach line [split $ends "\n"] {
    if { ![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack] } {
      continue
    }
    set path [dq_report -path_delay min -to [dq_object $endpoint] -digits 2]
    set best ""
    set best_slack $setup_guard
    foreach row [split [lindex [split [string map {"data arrival time" \x01} $path] \x01] 0] "\n"] {
      if { ![regexp {\s[\^v] (\S+)/(\S+) \((\S+)\)$} $row -> name pin_name master] } {
        continue
      }
      set pin [dq_object "$name/$pin_name"]
      if { [get_property $pin direction] ne "output" || [dict exists $chosen $name] || [dict exists $sped $name] } {
        continue
      }
      set twin [dq_twin $master slower]
      if { $twin eq "" } {
        continue
      }
      set setup [get_property $pin slack_max]
      if { $setup > $best_slack } {
        set best $name
        set best_master $master
        set best_twin $twin
        set best_slack $setup
      }
    }
    if { $best ne "" } {
      dict set chosen $best 1
      lappend plan [list $best $best_master $best_twin $endpoint $slack $best_slack]
    }
  }
  if { [llength $plan] == 0 } {
    break
  }
  set round_masters [dict create]
  foreach step $plan {
    lassign $step name master twin endpoint slack setup
    puts [format "eco timing: hold %s %s ps, %s to %s (setup slack %s ps)" $endpoint $slack $name $twin $setup]
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $twin
    dict set round_masters [dq_key $name] $master
    incr slowed
  }
  # A slower twin that now drives a pin over the slew limit goes back and is
  # not slowed again; its path is left for a hold buffer (run R29: a flop on an
  # 81 um net took RVT for a scan hop, and sign-off read 322.8 ps at SS).
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
  foreach line [split [dq_report_slews] "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name slew] } {
      continue
    }
    set pin [dq_drivers [string map {\\ ""} $pin_name]]
    if { [llength $pin] != 1 } {
      continue
    }
    set name [dq_key [get_full_name [get_cells -of_objects $pin]]]
    if { ![dict exists $round_masters $name] } {
      continue
    }
    puts [format "eco timing: hold twin of %s goes back, %s at %s ps" $name $pin_name $slew]
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [dict get $round_masters $name]
    dict unset round_masters $name
    dict set sped $name 1
    incr slowed -1
  }
  set_max_transition 100000 [current_design]
}
puts "eco timing: $slowed cells slowed for hold"

# setup
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp -verbose

puts "eco timing: after"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

# Hold misses that no twin could lift over the margin, for the hold buffers
# of flow/eco_hold.tcl (run R29: a scan hop between two adjacent flops whose
# only driver was already the slowest flavour)
set held [open $::env(DQ_ECO_HOLD) w]
set ends [dq_report -path_delay min -format end -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $hold_margin -digits 2]
foreach line [split $ends "\n"] {
  if { [regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack] } {
    puts $held "[dq_key $endpoint] $slack"
    puts "eco timing: hold $endpoint $slack ps is left for a buffer"
  }
}
dict for {driver slew} $repeaters {
  puts $held "slew $driver $slew"
}
close $held

# every change is a twin in place
set swapped [dq_write_twins $block $masters $::env(DQ_ECO_SWAPS) "eco timing"]
puts "eco timing: $swapped cells to swap to a twin, none added or moved here"
