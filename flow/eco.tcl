# ECO on the routed database: leaf clock nets that still spread too wide
#
# The tree stage splits them already (leaf_split.tcl). Whatever the repairs and
# legalization after it stretched again is split here, and so is a leaf with a
# long wire from its driver (leaf_wire.tcl), with only the new and moved cells
# placed and only the touched nets routed again (eco_route.tcl). With nothing
# to split, the database passes through unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] leaf_split.tcl]
source [file join [file dirname [info script]] leaf_wire.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

read_db $::env(DQ_ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(DQ_SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The extraction reaches the timer only through a SPEF.
proc dq_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
}

# clock pins at typical: worst slew, and the spread of the port registers
proc dq_clock_report {} {
  set block [ord::get_db_block]
  set arrivals {}
  set slews {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [dq_is_clock_driver $inst] || [$inst isBlock] } {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival ne "" } {
        dict set arrivals [$inst getName] $arrival
      }
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set count 0
  foreach entry $slews {
    if { [lindex $entry 0] > 55.0 } {
      incr count
    }
  }
  puts [format "eco: worst clock-pin slew %.1f ps at %s, %d of %d pins over 55 ps" \
    {*}[lindex $slews 0] $count [llength $slews]]

  set values [dict values $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  # registers that an input reaches, and the worst register behind each output
  set ports {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    lappend ports [get_full_name [[get_property $end endpoint] instance]]
  }
  foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend ports [get_full_name [[get_property $end startpoint] instance]]
  }
  set worst 0.0
  set worst_name ""
  foreach name [lsort -unique $ports] {
    if { [dict exists $arrivals $name] } {
      set offset [expr { abs([dict get $arrivals $name] - $mean) }]
      if { $offset > $worst } {
        set worst $offset
        set worst_name $name
      }
    }
  }
  puts [format "eco: mean clock arrival %.1f ps; port register furthest from it %s, %.1f ps" \
    $mean $worst_name $worst]
}

# Extraction rewrites the routed wires in the database (run R07 lost most of
# their segments and its sign-off failed routing, DRC and LVS), so nothing is
# written after it: an untouched database is copied as a file, and an edited one
# is written before it is extracted.
set span $::env(ECO_LEAF_SPAN)
set stretched [dq_stretched_leaves $block $span]
puts "eco: [llength $stretched] leaf clock nets wider than $span um"
foreach entry $stretched {
  lassign $entry net driver sinks width axis
  puts [format "eco:   %s, %d sinks over %.1f um along %s" [$net getName] \
    [llength $sinks] [expr { $width / double([$block getDbUnitsPerMicron]) }] [lindex {x y} $axis]]
}
set wire $::env(ECO_LEAF_WIRE)
set long [dq_long_leaves $block $wire [lmap entry $stretched { lindex $entry 0 }]]
puts "eco: [llength $long] further leaf clock nets over $wire um in x and y with their driver"
foreach entry $long {
  lassign $entry net driver sinks axis
  puts [format "eco:   %s, %d sinks, cut along %s" [$net getName] [llength $sinks] [lindex {x y} $axis]]
}
if { [llength $stretched] == 0 && [llength $long] == 0 } {
  file copy -force $::env(DQ_ECO_INPUT) $::env(DQ_ECO_OUTPUT)
  # file copy keeps the routed database's date, which is older than this
  # stage's stamp, so make would run the stage again each time
  file mtime $::env(DQ_ECO_OUTPUT) [clock seconds]
  dq_extract
  dq_clock_report
  exit
}

# split, then place only the new cells
remove_fillers
global_route -start_incremental
lassign [dq_split_leaves $block $stretched $span] touched added
lassign [dq_halve_leaves $block $long] more moved
foreach net $more {
  if { [lsearch -exact $touched $net] < 0 } {
    lappend touched $net
  }
}
lappend added {*}$moved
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

# route the touched nets again, with the tree's rule off the others (eco_route.tcl)
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set cleared [dq_eco_rules_off $block $touched]
puts "eco: non-default rule taken off [llength $cleared] nets that are not routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
dq_eco_rules_on $cleared
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if { ![design_is_routed] } {
  utl::error FLW 950 "unrouted nets after the ECO"
}
write_db $::env(DQ_ECO_OUTPUT)

# after
dq_extract
dq_clock_report
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
