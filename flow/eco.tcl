# ECO on the routed database: split stretched leaf clock nets
#
# The tree builder can leave one leaf driver with sinks spread over 100 um of a
# long, flat core (run R05: 9 clock pins at 71 ps of slew at TT, and a port
# register clocked 71 ps after the mean). Each leaf net whose sinks spread wider
# than ECO_LEAF_SPAN is cut into groups along x, and every group but the one
# at the driver gets a copy of the driver (a buffer, or a clock gate with the
# same enables) at its centroid, fed from the driver's own input net. Only the
# new cells are placed, and only the touched nets are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(DQ_ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(DQ_SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc dq_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
  report_parasitic_annotation
}

proc dq_is_clock_driver {inst} {
  set master [[$inst getMaster] getName]
  return [expr { [string match "BUF*" $master] || [string match "ICG*" $master] }]
}

# leaf nets: driven by a clock buffer or gate, with register clock pins
# Macro clock pins stay where the tree stage hung them (early macro clocks).
proc dq_leaf_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![dq_is_clock_driver [$driver getInst]] } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![dq_is_clock_driver $inst] && ![$inst isBlock] } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] > 1 } {
      lappend nets [list $net $driver $sinks]
    }
  }
  return $nets
}

proc dq_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc dq_worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# before
dq_extract
set span_limit [expr { round($::env(ECO_LEAF_SPAN) * $dbu) }]
set stretched {}
foreach entry [dq_leaf_nets $block] {
  lassign $entry net driver sinks
  set xs {}
  foreach iterm $sinks {
    lappend xs [lindex [dq_center $iterm] 0]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  if { $width > $span_limit } {
    lappend stretched [list $net $driver $sinks $width]
  }
}
puts "eco: [llength $stretched] leaf clock nets wider than $::env(ECO_LEAF_SPAN) um"
foreach entry $stretched {
  lassign $entry net driver sinks width
  puts [format "eco:   %s, %d sinks over %.1f um, worst slew %.1f ps at typical" [$net getName] \
    [llength $sinks] [expr { $width / double($dbu) }] [dq_worst_slew $sinks]]
}
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# cut each net into groups along x
remove_fillers
global_route -start_incremental
set touched {}
set added {}
set count 0
foreach entry $stretched {
  lassign $entry net driver sinks width
  set sorted [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [dq_center $iterm] 0] $iterm }]]
  set groups [expr { int(ceil(double($width) / $span_limit)) }]
  set left [lindex $sorted 0 0]
  set bins {}
  foreach pair $sorted {
    set bin [expr { min($groups - 1, int(($groups * ([lindex $pair 0] - $left)) / ($width + 1))) }]
    dict lappend bins $bin [lindex $pair 1]
  }

  # the group nearest the driver stays on it
  set driver_inst [$driver getInst]
  set driver_x [lindex [dq_center $driver] 0]
  set keep ""
  set best ""
  dict for {bin members} $bins {
    set xs [lmap iterm $members { lindex [dq_center $iterm] 0 }]
    set mean [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set distance [expr { abs($mean - $driver_x) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set keep $bin
    }
  }

  set master [$driver_inst getMaster]
  lappend touched $net
  dict for {bin members} $bins {
    if { $bin == $keep } {
      continue
    }
    incr count
    set name "eco_clkbuf_$count"
    set copy [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "eco_clknet_$count"]
    $output setSigType CLOCK
    foreach iterm [$driver_inst getITerms] {
      set term [$iterm getMTerm]
      set copy_term [$copy findITerm [$term getName]]
      if { [$iterm isOutputSignal] } {
        $copy_term connect $output
      } elseif { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        $copy_term connect [$iterm getNet]
        if { [lsearch -exact $touched [$iterm getNet]] < 0 } {
          lappend touched [$iterm getNet]
        }
      }
    }
    set xs {}
    set ys {}
    foreach iterm $members {
      lassign [dq_center $iterm] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $output
    }
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2 }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2 }]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend touched $output
    lappend added $copy
    puts "eco:   $name ([$master getName]) for [llength $members] sinks of [$net getName]"
  }
}
puts "eco: $count clock drivers added"

# place only the new cells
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

# route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# after
dq_extract
foreach entry $stretched {
  lassign $entry net driver sinks width
  puts [format "eco:   %s, worst slew %.1f ps at typical" [$net getName] [dq_worst_slew $sinks]]
}
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if { ![design_is_routed] } {
  utl::error FLW 950 "unrouted nets after the ECO"
}
write_db $::env(DQ_ECO_OUTPUT)
