# Hold buffers and slew repeaters on the routed database, after the timing
# ECO's twins
#
# The timing ECO lists the hold misses under ECO_HOLD_MARGIN that no slower
# twin could lift, and the drivers whose pins stay over ECO_MAX_SLEW with no
# faster twin left (flow/eco_timing.tcl). Each hold miss gets one buffer of the
# slowest flavour ahead of its endpoint pin, placed at the endpoint's cell.
# Each such driver gets one repeater (ECO_SLEW_BUFFER) half way between it and
# the centre of its loads, which move to the repeater, so that each half of the
# long net carries about a quarter of its wire's RC delay. Only the new cells
# are legalized, and only the two nets of each new cell are routed again, with
# the tree's non-default rule off the other nets (flow/eco_route.tcl). The
# database is then extracted, and the worst slacks at both corners are printed
# with every listed endpoint's hold slack and the pins still over the slew
# margin. With nothing listed, the database and the extraction pass through
# unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_route.tcl]

set ends {}
set drivers {}
set listing [open $::env(DQ_ECO_HOLD)]
foreach line [split [read $listing] "\n"] {
  if { [llength $line] == 2 } {
    lappend ends [lindex $line 0]
  } elseif { [llength $line] == 3 && [lindex $line 0] eq "slew" } {
    lappend drivers [lindex $line 1]
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 970 "eco hold: unreadable line '$line' in $::env(DQ_ECO_HOLD)"
  }
}
close $listing
puts "eco hold: [llength $ends] endpoints listed"
puts "eco hold: [llength $drivers] drivers listed for a repeater"

if { [llength $ends] == 0 && [llength $drivers] == 0 } {
  file copy -force $::env(DQ_ECO_INPUT) $::env(DQ_ECO_OUTPUT)
  file copy -force $::env(DQ_ECO_SPEF) $::env(DQ_ECO_SPEF_OUT)
  # file copy keeps the old dates, which are older than this stage's stamp
  file mtime $::env(DQ_ECO_OUTPUT) [clock seconds]
  file mtime $::env(DQ_ECO_SPEF_OUT) [clock seconds]
  exit
}

read_db $::env(DQ_ECO_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
if { $master eq "NULL" } {
  utl::error FLW 971 "eco hold: no master $::env(ECO_HOLD_BUFFER)"
}
set repeater_master [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)]
if { $repeater_master eq "NULL" } {
  utl::error FLW 975 "eco hold: no master $::env(ECO_SLEW_BUFFER)"
}

# an instance pin by its full name, split at the last separator
proc dq_iterm {block full} {
  set cut [string last "/" $full]
  set name [string range $full 0 [expr { $cut - 1 }]]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    # the database keeps a flattened name's brackets escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    return "NULL"
  }
  return [$inst findITerm [string range $full [expr { $cut + 1 }] end]]
}

remove_fillers
global_route -start_incremental
set added {}
set touched {}
set index 0
foreach end $ends {
  # the endpoint as instance and pin, by its last separator
  set cut [string last "/" $end]
  # the database keeps a flattened name's brackets escaped
  set name [string range $end 0 [expr { $cut - 1 }]]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 972 "eco hold: no instance for $end"
  }
  set iterm [$inst findITerm [string range $end [expr { $cut + 1 }] end]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 973 "eco hold: no connected pin $end"
  }
  set net [$iterm getNet]
  while { [$block findInst "hold_eco_$index"] ne "NULL" || [$block findNet "hold_eco_net_$index"] ne "NULL" } {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "hold_eco_$index"]
  set output [odb::dbNet_create $block "hold_eco_net_$index"]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend touched $net $output
  puts "eco hold: hold_eco_$index ($::env(ECO_HOLD_BUFFER)) ahead of $end on [$net getName]"
}

set index 0
foreach driver $drivers {
  set source [dq_iterm $block $driver]
  if { $source eq "NULL" || [$source getNet] eq "NULL" } {
    utl::error FLW 976 "eco hold: no connected driver pin $driver"
  }
  set net [$source getNet]
  if { [llength [$net getBTerms]] != 0 } {
    utl::error FLW 977 "eco hold: the net of $driver reaches a port, so it gets no repeater"
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  if { [llength $loads] == 0 } {
    utl::error FLW 978 "eco hold: $driver drives no load"
  }
  lassign [[$source getInst] getLocation] x y
  set x [expr { round(($x + $sum_x / double([llength $loads])) / 2.0) }]
  set y [expr { round(($y + $sum_y / double([llength $loads])) / 2.0) }]
  while { [$block findInst "slew_eco_$index"] ne "NULL" || [$block findNet "slew_eco_net_$index"] ne "NULL" } {
    incr index
  }
  set buffer [odb::dbInst_create $block $repeater_master "slew_eco_$index"]
  set output [odb::dbNet_create $block "slew_eco_net_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend touched $net $output
  puts "eco hold: slew_eco_$index ($::env(ECO_SLEW_BUFFER)) after $driver, [llength $loads] loads moved to it"
}

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach buffer $added {
  lassign [$buffer getLocation] x y
  puts [format "eco hold: %s at (%.2f, %.2f) um" [$buffer getName] \
    [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { $y / double([$block getDbUnitsPerMicron]) }]]
}

foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set cleared [dq_eco_rules_off $block $touched]
puts "eco hold: non-default rule taken off [llength $cleared] nets that are not routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -verbose 1
dq_eco_rules_on $cleared
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if { ![design_is_routed] } {
  utl::error FLW 974 "eco hold: unrouted nets after the hold buffers"
}
# Extraction rewrites the routed wires in the database (run R07), so the
# database is written first.
write_db $::env(DQ_ECO_OUTPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DQ_ECO_SPEF_OUT)

set ::clock_tree_built 1
read_sdc $::env(DQ_SDC_FILE)
source $::env(SET_RC_TCL)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DQ_ECO_SPEF_OUT)
}
puts "eco hold: after"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
foreach end $ends {
  set pin [get_pins [string map {[ \\[ ] \\]} $end]]
  puts [format "eco hold: %s hold slack %s ps" $end [get_property $pin slack_min]]
}
puts "eco hold: pins over $::env(ECO_MAX_SLEW) ps of slew"
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
report_check_types -max_slew -violators -digits 1
set_max_transition 100000 [current_design]
