# Timing ECO on the routed database: hold buffers and setup repair, with only
# the new and resized cells placed and their nets routed again

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(DQ_ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(DQ_SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# The clock ECO's extraction, for each corner: read once, the fast corner kept
# the slow corner's wires and hold read several ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DQ_ECO_SPEF)
}

puts "eco timing: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells as routed, fillers aside
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The router's database callbacks fire on every edit, so its state must exist
# before the repair.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# nothing to mend
set edited 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    incr edited
  }
}
if { $edited == 0 } {
  puts "eco timing: no cell added or resized, the database passes through"
  file copy -force $::env(DQ_ECO_INPUT) $::env(DQ_ECO_OUTPUT)
  file mtime $::env(DQ_ECO_OUTPUT) [clock seconds]
  exit
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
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

# every net on a new, resized or moved cell is routed again
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco timing: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
set masters [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    dict incr masters [[$inst getMaster] getName]
  }
}
dict for {master count} $masters {
  puts "eco timing: added $count $master"
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_timing_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if { ![design_is_routed] } {
  utl::error FLW 951 "unrouted nets after the timing ECO"
}
write_db $::env(DQ_ECO_OUTPUT)

# after, extracted once the database is written, since extraction rewrites the wires
puts "eco timing: after"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_timing.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_timing.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
