# Hold buffers on the routed database, after the timing ECO's twins
#
# The timing ECO lists the hold misses under ECO_HOLD_MARGIN that no slower
# twin could lift (flow/eco_timing.tcl). Each gets one buffer of the slowest
# flavour ahead of its endpoint pin, placed at the endpoint's cell with only the
# new cells legalized, and only the two nets of each buffer routed again, with
# the tree's non-default rule off the other nets (flow/eco_route.tcl). The
# database is then extracted, and the worst slacks at both corners are printed
# with every listed endpoint's hold slack. With nothing listed, the database and
# the extraction pass through unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_route.tcl]

set ends {}
set listing [open $::env(DQ_ECO_HOLD)]
foreach line [split [read $listing] "\n"] {
  if { [llength $line] == 2 } {
    lappend ends [lindex $line 0]
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 970 "eco hold: unreadable line '$line' in $::env(DQ_ECO_HOLD)"
  }
}
close $listing
puts "eco hold: [llength $ends] endpoints listed"

if { [llength $ends] == 0 } {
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
