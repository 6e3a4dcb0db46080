# Flat timing of dq_quant with the engine netlist in every copy, one mode and one corner a session (OpenSTA)

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc optional {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc write_report {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc format_slack {value} {
  if {$value eq ""} { return "none" }
  return [format %.2f $value]
}

proc worst_of {table key} {
  if {![dict exists $table $key]} { return "" }
  return [lindex [dict get $table $key] 0]
}

# The count worst setup and then hold paths over every path group, ties included,
# with the given report options. A search with -through takes as long as a full
# update and leaves the plain arrivals stale, so both checks come from one search.
proc report_worst {count title options args} {
  set ends [find_timing_paths -path_delay min_max -sort_by_slack -group_path_count $count {*}$args]
  sta::parse_report_path_options report_worst options full 1
  foreach min_max {max min} check {setup hold} {
    write_report "\n$count worst $check paths$title\n"
    set side {}
    foreach end $ends {
      if {[$end min_max] eq $min_max} { lappend side $end }
    }
    if {![llength $side]} {
      write_report "No path.\n"
      continue
    }
    set last [get_property [lindex $side [expr {min($count, [llength $side]) - 1}]] slack]
    set shown {}
    foreach end $side {
      if {[get_property $end slack] <= $last + 0.005} { lappend shown $end }
    }
    sta::redirect_file_append_begin $::report
    try {
      sta::report_path_ends $shown
    } finally {
      sta::redirect_file_end
    }
  }
}

set mode [require FLAT_MODE]
set corner [require FLAT_CORNER]
set report [require FLAT_REPORT]
set summary [require FLAT_SUMMARY]
set libraries [require FLAT_LIBS]
set engine_netlist [require FLAT_ENGINE_NETLIST]
set top_netlist [require FLAT_TOP_NETLIST]
set sdc [require FLAT_SDC]
set engines [require FLAT_ENGINES]
set engine_spef [optional FLAT_ENGINE_SPEF ""]
set top_spef [optional FLAT_TOP_SPEF ""]
set period_divisor [optional FLAT_PERIOD_DIVISOR 1]
set port_reference [optional FLAT_PORT_REFERENCE top]
set macro_cells [require FLAT_MACRO_CELLS]
set ::clock_tree_built [optional FLAT_CLOCK_TREE_BUILT 1]

set parasitics [expr {$engine_spef ne "" || $top_spef ne ""}]
if {$parasitics && ($engine_spef eq "" || $top_spef eq "")} {
  error "flat_timing: give the SPEF of both levels or of neither"
}
foreach file [concat $libraries [list $engine_netlist $top_netlist $sdc] $engine_spef $top_spef] {
  if {![file readable $file]} { error "flat_timing: cannot read $file" }
}
if {$port_reference ni {top every}} {
  error "flat_timing: FLAT_PORT_REFERENCE is $port_reference, not top or every"
}
file delete $report $summary
set started [clock seconds]

# libraries and netlists
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $engine_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes dq_quant]} {
  error "flat_timing: the netlists do not link"
}

# Every leaf instance must have a Liberty cell, and every engine copy must hold
# the engine's cells. A stub module would otherwise leave its copy untimed.
set unlinked {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  error "flat_timing: [llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 9]"
}
set copies [lsort [lmap cell [get_cells -filter "ref_name == dq_engine" *] { get_full_name $cell }]]
if {$copies ne [lsort $engines]} {
  error "flat_timing: the top holds the engine copies {$copies}, not {$engines}"
}
set engine_cells [lmap engine $engines { llength [get_cells -quiet -filter "is_hierarchical == 0" $engine/*] }]
if {[lsort -unique $engine_cells] eq "0" || [llength [lsort -unique $engine_cells]] != 1} {
  error "flat_timing: engine copies hold [join $engine_cells {, }] cells"
}
set top_cells [llength [get_cells -filter "is_hierarchical == 0" *]]

# parasitics, the top's nets and then each engine copy at its own path
if {$parasitics} {
  read_spef $top_spef
  foreach engine $engines {
    read_spef -path $engine $engine_spef
  }
  # OpenSTA counts a driver without loads as unannotated, and such nets need no parasitics.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
          $text -> unannotated names partial]} {
    error "flat_timing: cannot read the parasitic annotation report:\n$text"
  }
  set bare {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set driver [sta::get_port_pin_warn driver $name]
    if {$driver eq "NULL"} {
      lappend bare $name
      continue
    }
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_hierarchical] && [$other is_load]} {
        lappend bare $name
        break
      }
    }
    $connected finish
  }
  if {[llength $bare] || $partial} {
    error "flat_timing: [llength $bare] loaded nets without parasitics ([lrange $bare 0 9]) and $partial partly annotated"
  }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode every gated register would go untimed. A 0 on the gates' own SE
# pins lets the clock through them, while the scan flops keep shifting. It is
# set ahead of the SDC, so that the mean clock arrival counts those registers.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# port reference
# The constraints count every port delay from the register nearest the mean clock
# arrival (at_mean_arrival). Sign-off takes that mean on the top's own layout, where
# the engines and the context buffers are macros. In this netlist the engines' flops
# are registers as well and pulled the mean about 110 ps early at SS, so each time the
# constraints source the helper, its register list is cut to the top's own flops.
# FLAT_PORT_REFERENCE=every keeps every register, for the broken-input test.
foreach cell $macro_cells {
  if {![llength [get_lib_cells -quiet */$cell]]} { error "flat_timing: no Liberty cell for the macro $cell" }
}
set top_registers {}

proc top_register_latencies {{skip {}}} {
  set found {}
  set ::top_registers {}
  dict for {clock pins} [::clock_arrival::every_register_latency [concat $skip $::macro_cells]] {
    set dropped 0
    dict for {pin corners} $pins {
      if {[lindex [split [sta::get_full_name $pin] /] 0] in $::engines} {
        incr dropped
      } else {
        dict set found $clock $pin $corners
      }
    }
    set kept [expr {[dict exists $found $clock] ? [dict size [dict get $found $clock]] : 0}]
    dict set ::top_registers $clock [list $kept $dropped]
  }
  return $found
}

proc cut_to_top_registers {command code result op} {
  if {$code != 0 || [info commands ::clock_arrival::latencies] eq ""} return
  if {[interp alias {} ::clock_arrival::latencies] ne ""} return
  if {[info commands ::clock_arrival::every_register_latency] ne ""} {
    rename ::clock_arrival::every_register_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_register_latency
  interp alias {} ::clock_arrival::latencies {} top_register_latencies
}

if {$port_reference eq "top"} {
  trace add execution source leave cut_to_top_registers
}
try {
  read_sdc $sdc
} finally {
  trace remove execution source leave cut_to_top_registers
}

# Each engine's survivor ring macros have a typical view only. The engine's own
# constraints derate them by 10% at every corner, and the top's do not name them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Once the tree is built, the reference of each clock must be one of the top's own
# flops, counted by the cut above. Ideal clocks have no reference pin.
set reference_rows {}
set reference_failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set references [array names ::clock_arrival::chosen "$name,*"]
  if {!$::clock_tree_built} {
    lappend reference_rows [format "%-10s %10s  ideal clock, no reference pin" $name ""]
    continue
  }
  if {[llength $references] != 1} {
    lappend reference_failures "port reference of $name: [llength $references] pins chosen"
  }
  if {$port_reference eq "top"} {
    lassign [expr {[dict exists $top_registers $name] ? [dict get $top_registers $name] : {0 0}}] kept dropped
    set registers "$kept of the top, $dropped in the engines left out"
    if {!$kept} {
      lappend reference_failures "port reference of $name: no register of the top counted"
    }
    foreach key $references {
      set pin $::clock_arrival::chosen($key)
      if {[lindex [split [get_full_name $pin] /] 0] in $engines || [get_property [$pin instance] ref_name] in $macro_cells} {
        lappend reference_failures "port reference of $name at [get_full_name $pin], not a flop of the top"
      }
    }
  } else {
    set registers "every register"
  }
  set pins [lmap key $references { get_full_name $::clock_arrival::chosen($key) }]
  lappend reference_rows [format "%-10s %10.2f  %-s\n%-10s %10s  %s" $name [mean_clock_arrival $name] [join $pins {, }] "" "" $registers]
}

# A divisor above 1 shortens every clock, to prove that a miss fails the run.
# Redefining a clock keeps its uncertainty and the port delays that name it.
if {$period_divisor != 1} {
  foreach clock [all_clocks] {
    set period [expr {[get_property $clock period] / $period_divisor}]
    create_clock -name [get_name $clock] -period $period [get_property $clock sources]
  }
}

# totals
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]

# engine boundary
# The slack of a boundary pin is read at the leaf loads on the far side of the
# pin, since every path through those loads crosses the boundary. Clock pins are
# left out.
set boundary_pins {}
set copy_worst {}
set port_worst {}
set untimed {}
foreach engine $engines {
  foreach pin [get_pins $engine/*] {
    set direction [get_property $pin direction]
    set loads {}
    set clocked 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_hierarchical] || ![$other is_load]} continue
      set inside [string match "$engine/*" [get_full_name $other]]
      if {$inside != ($direction eq "input")} continue
      # OpenSTA crashes on is_clock of an output port, so ports are not asked.
      if {![$other is_top_level_port] && [get_property $other is_clock]} { set clocked 1 }
      lappend loads $other
    }
    $connected finish
    if {$clocked} continue
    lappend boundary_pins $pin

    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    set timed 0
    foreach check {setup hold} side {max min} {
      foreach load $loads {
        set slack [get_property $load slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        set timed 1
        foreach {table key} [list copy_worst "$engine $direction $check" port_worst "$port $direction $check"] {
          if {![dict exists [set $table] $key] || $slack < [lindex [dict get [set $table] $key] 0]} {
            dict set $table $key [list $slack $engine]
          }
        }
      }
    }
    if {!$timed} { dict lappend untimed [string range [get_full_name $pin] [string length $engine/] end] $engine }
  }
}

set boundary_setup ""
set boundary_hold ""
set missing {}
set copy_rows {}
foreach engine $engines {
  foreach direction {input output} {
    set setup [worst_of $copy_worst "$engine $direction setup"]
    set hold [worst_of $copy_worst "$engine $direction hold"]
    if {$setup eq "" || $hold eq ""} { lappend missing "$engine ${direction}s" }
    if {$setup ne "" && ($boundary_setup eq "" || $setup < $boundary_setup)} { set boundary_setup $setup }
    if {$hold ne "" && ($boundary_hold eq "" || $hold < $boundary_hold)} { set boundary_hold $hold }
    lappend copy_rows [format "%-12s %-9s %10s %10s" $engine $direction [format_slack $setup] [format_slack $hold]]
  }
}
set port_rows {}
foreach key [lsort -unique [lmap {key value} $port_worst { lrange $key 0 1 }]] {
  set row [format "%-18s %-9s" {*}$key]
  foreach check {setup hold} {
    set worst {"" ""}
    if {[dict exists $port_worst "$key $check"]} { set worst [dict get $port_worst "$key $check"] }
    append row [format " %10s %-10s" [format_slack [lindex $worst 0]] [lindex $worst 1]]
  }
  lappend port_rows $row
}

# constraint check
# with_output_to_variable swallows errors, and an empty text would pass.
sta::redirect_string_begin
try {
  check_setup
} finally {
  set constraint_text [sta::redirect_string_end]
}
set untimed_endpoints 0
set unclocked_pins 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $constraint_text -> untimed_endpoints
regexp {There (?:is|are) (\d+) unclocked register} $constraint_text -> unclocked_pins

# verdict
set failures {}
foreach {check slack tns count} [list setup $setup_slack $setup_tns $setup_count hold $hold_slack $hold_tns $hold_count] {
  if {abs($slack) > 1e20} {
    lappend failures "$check: no constrained path"
  } elseif {$slack < 0} {
    lappend failures [format "%s: worst slack %.2f ps, TNS %.2f ps, %d endpoints" $check $slack $tns $count]
  }
}
if {$untimed_endpoints || $unclocked_pins} {
  lappend failures "$untimed_endpoints unconstrained endpoints and $unclocked_pins unclocked register pins"
}
if {[llength $missing]} {
  lappend failures "no timed path across [join $missing {, }]"
}
set failures [concat $failures $reference_failures]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

# report
set clock_note [expr {$::clock_tree_built ? "propagated" : "ideal"}]
if {$parasitics} {
  set parasitic_note "top $top_spef, engines $engine_spef"
} else {
  set parasitic_note "none, pin loads only. This is not a sign-off figure."
}
write_report "Flat timing of dq_quant, mode $mode, corner $corner: $verdict

Netlists      $top_netlist, $engine_netlist
Constraints   $sdc
Parasitics    $parasitic_note
Clocks        $clock_note
Leaf cells    $top_cells in the top, [lindex $engine_cells 0] in each of [llength $engines] engines
Times in ps."
if {$period_divisor != 1} {
  write_report "Every clock period is divided by $period_divisor for the broken-input test."
}
foreach failure $failures {
  write_report "FAIL $mode $corner $failure"
}
write_report [format "\n%-6s %12s %12s %12s" check "worst slack" TNS violating]
write_report [format "%-6s %12.2f %12.2f %12d" setup $setup_slack $setup_tns $setup_count]
write_report [format "%-6s %12.2f %12.2f %12d" hold $hold_slack $hold_tns $hold_count]
write_report [format "\nPort reference, the register nearest the mean clock arrival\n\n%-10s %10s  %s" \
  clock mean "reference pin and the registers counted"]
write_report [join $reference_rows \n]
write_report [format "\nWorst slack across each engine boundary\n\n%-12s %-9s %10s %10s" engine pins setup hold]
write_report [join $copy_rows \n]
write_report [format "\nWorst slack at each engine port over the copies\n\n%-18s %-9s %10s %-10s %10s %-10s" \
  port direction setup copy hold copy]
write_report [join $port_rows \n]
if {[dict size $untimed]} {
  set names [lmap {name copies} $untimed {
    expr {[llength $copies] == [llength $engines] ? $name : "$name ([join $copies {, }])"}
  }]
  write_report "\nEngine pins with no timed path, in every copy unless copies are named\n\n[join $names {, }]"
}

write_report "\nConstraint check\n\n[string trim $constraint_text]"

# worst paths
# The boundary search comes last, because it leaves the plain arrivals stale.
report_worst 10 "" {-format full_clock_expanded -fields {slew cap fanout} -digits 2}
report_worst 10 " across an engine boundary" {-format full_clock_expanded -fields {slew cap fanout hier} -digits 2} \
  -through $boundary_pins

set seconds [expr {[clock seconds] - $started}]
write_report "\nSession time $seconds s"

# one summary line
set line [format "%s %-5s %-4s setup %.2f tns %.2f (%d)  hold %.2f tns %.2f (%d)  boundary setup %s hold %s  %s  %d s" \
  $verdict $mode $corner $setup_slack $setup_tns $setup_count $hold_slack $hold_tns $hold_count \
  [format_slack $boundary_setup] [format_slack $boundary_hold] \
  [expr {$parasitics ? "with parasitics" : "no parasitics, not sign-off"}] $seconds]
set channel [open $summary w]
puts $channel $line
close $channel
puts $line
foreach failure $failures {
  puts "FAIL $mode $corner $failure"
}
