# Power recovery on the routed database: slower threshold-voltage twins where
# setup slack allows
#
# Runs after the timing ECO, on its database and its extraction
# (a twin swap moves no pin, so the wires and their parasitics stay valid).
# Like the timing ECO, this session only chooses the swaps, and
# flow/eco_apply.py makes them on the routed database. No cell is added, moved
# or resized, so no net is routed again.
#
# Each round takes every data cell whose worst output slack at the slow corner
# is over the round's guard and gives it its next slower twin (SL to L, L to
# R). Timing is then updated, and a cell of the round on the worst path into
# any endpoint under ECO_POWER_MARGIN, or driving a pin over ECO_MAX_SLEW, gets
# its twin of before the round back, until none is left. Clock-network cells,
# clock gates and registers keep their threshold. A slower twin only adds
# delay to data paths, so hold slack does not fall; the session reports it
# before and after all the same.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_twins.tcl]

read_db $::env(DQ_ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(DQ_SDC_FILE)
source $::env(SET_RC_TCL)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DQ_ECO_SPEF)
}

set margin $::env(ECO_POWER_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set guards $::env(ECO_POWER_GUARDS)

proc dq_worst {} {
  return [list [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
            [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
}

puts "eco power: before, worst setup and hold slack [dq_worst] ps"

# name of the twin one threshold slower, or empty
proc dq_slower {master} {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavor] } {
    return ""
  }
  set twin "$stem[expr { $flavor eq "SL" ? "L" : "R" }]"
  if { [[ord::get_db] findMaster $twin] eq "NULL" } {
    return ""
  }
  return $twin
}

# data cells: every cell with a slower twin, but for registers, clock gates
# and the cells of the clock network
set masters [dq_masters $block]
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master findMTerm GCLK] ne "NULL" || [$master isBlock] } {
    continue
  }
  set on_clock 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" } {
      set on_clock 1
    }
    if { [$iterm isOutputSignal] } {
      lappend outputs [$iterm getMTerm]
    }
  }
  if { $on_clock } {
    incr clock_cells
    continue
  }
  if { [llength $outputs] > 0 } {
    lappend candidates [list $inst [lmap mterm $outputs { $mterm getName }]]
  }
}
puts "eco power: [llength $candidates] data cells, $clock_cells clock-network cells left out"

proc dq_cell_slack {inst pins} {
  set worst 1e9
  foreach pin_name $pins {
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if { $pin eq "NULL" || $pin eq "" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack eq "" || $slack eq "INF" } {
      continue
    }
    set worst [expr { min($worst, $slack) }]
  }
  return $worst
}

proc dq_swap {name master} {
  set inst [sta::find_instance $name]
  if { $inst eq "NULL" || $inst eq "" } {
    utl::error FLW 961 "eco power: no instance $name"
  }
  replace_cell $inst $master
}

# endpoints under a slack, from report_checks (path ends from find_timing_paths
# crash on their properties in this build, as in the timing ECO)
proc dq_ends {kind limit} {
  set ends {}
  set text [dq_report -path_delay $kind -format end -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $limit -digits 2]
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack] } {
      lappend ends $endpoint
    }
  }
  return $ends
}

# instance and pin names on the data path into an endpoint
proc dq_path_pins {kind endpoint} {
  set pins {}
  set path [dq_report -path_delay $kind -to [dq_object $endpoint] -digits 2]
  foreach row [split [lindex [split [string map {"data arrival time" \x01} $path] \x01] 0] "\n"] {
    if { [regexp {\s[\^v] (\S+)/(\S+) \((\S+)\)$} $row -> name pin_name master] } {
      lappend pins $name $pin_name
    }
  }
  return $pins
}

proc dq_mark {var round key} {
  upvar $var marked
  if { [dict exists $round $key] } {
    dict set marked $key 1
  }
}

# The global router's database callbacks fire on every swap and crash without
# its state (GRT addDirtyNet), as in the timing ECO. No net is routed again.
global_route -start_incremental

set_max_transition $::env(ECO_MAX_SLEW) [current_design]

set total 0
foreach guard $guards {
  # this round's swaps: name -> master before the round
  set round [dict create]
  foreach entry $candidates {
    lassign $entry inst pins
    set twin [dq_slower [[$inst getMaster] getName]]
    if { $twin eq "" } {
      continue
    }
    if { [dq_cell_slack $inst $pins] > $guard } {
      dict set round [dq_key [$inst getName]] [list [$inst getName] [[$inst getMaster] getName] $twin]
    }
  }
  dict for {key change} $round {
    lassign $change name before twin
    dq_swap $name $twin
  }
  set taken [dict size $round]

  # Give back the twins of before on every setup path that fell under the
  # margin, on every driver over the slew limit, and on every hold path under
  # the hold margin. A hold path can lose a few tenths of a ps to a slower twin
  # that is not on it, since the twin's input loads the path's net otherwise:
  # so the cells of the round that load the hold path's nets go back as well.
  set given_back 0
  for { set pass 1 } { $pass <= 20 } { incr pass } {
    set back [dict create]
    foreach endpoint [dq_ends max $margin] {
      foreach {name pin_name} [dq_path_pins max $endpoint] {
        dq_mark back $round [dq_key $name]
      }
    }
    foreach endpoint [dq_ends min $hold_margin] {
      foreach {name pin_name} [dq_path_pins min $endpoint] {
        dq_mark back $round [dq_key $name]
        set pin [dq_pin "$name/$pin_name"]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
          dq_mark back $round [dq_key [get_full_name [get_cells -of_objects $load]]]
        }
      }
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set slews [sta::redirect_string_end]
    foreach line [split $slews "\n"] {
      if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name] } {
        continue
      }
      foreach driver [dq_drivers [string map {\\ ""} $pin_name]] {
        dq_mark back $round [dq_key [get_full_name [get_cells -of_objects $driver]]]
      }
    }
    set back [dict keys $back]
    if { [llength $back] == 0 } {
      break
    }
    foreach key $back {
      lassign [dict get $round $key] name before twin
      dq_swap $name $before
      dict unset round $key
      incr given_back
    }
  }
  if { [llength $back] > 0 } {
    utl::error FLW 957 "eco power: guard $guard ps still has paths under its margins after 20 passes"
  }
  incr total [dict size $round]
  puts [format "eco power: guard %s ps, %d cells slowed, %d given back, %d kept, worst setup and hold %s ps" \
          $guard $taken $given_back [dict size $round] [dq_worst]]
}
set_max_transition 100000 [current_design]

puts "eco power: after, worst setup and hold slack [dq_worst] ps"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# every change is a twin in place
set swapped [dq_write_twins $block $masters $::env(DQ_ECO_SWAPS) "eco power"]
puts "eco power: $swapped cells to swap to a slower twin, none added or moved"
