# Leaf clock nets with too much wire, for the ECO on the routed database
#
# A leaf whose sinks lie within the span limit can still carry a long wire: in
# run R29 a root register net with its BUFx12 31 um from its 12 sinks read
# 85 ps of clock slew at TT, and a leaf of 24 sinks over 38 by 29 um read 73 ps.
# Such a leaf is cut in two at the median along the longer side of its sinks.
# The half nearer the driver stays on it, and the driver moves to that half's
# centroid when it is more than 10 um away. The other half gets a copy of the
# driver at its centroid, fed from the driver's own input net.

# leaves whose driver and sinks span more than the limit in x and y together,
# each as {net driver sinks axis}, leaving out the nets in skip
proc dq_long_leaves {block wire_um skip} {
  set limit [expr { round($wire_um * [$block getDbUnitsPerMicron]) }]
  set found {}
  foreach net [$block getNets] {
    set sinks [dq_leaf_sinks $net]
    if { [llength $sinks] < 2 || [lsearch -exact $skip $net] >= 0 } {
      continue
    }
    set driver [$net getFirstOutput]
    set xs [lmap iterm $sinks { lindex [dq_center $iterm] 0 }]
    set ys [lmap iterm $sinks { lindex [dq_center $iterm] 1 }]
    set axis [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]
                     > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0 }]
    lassign [dq_center $driver] driver_x driver_y
    lappend xs $driver_x
    lappend ys $driver_y
    set wire [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $wire > $limit } {
      lappend found [list $net $driver $sinks $axis]
    }
  }
  return $found
}

proc dq_centroid {iterms} {
  set xs [lmap iterm $iterms { lindex [dq_center $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [dq_center $iterm] 1 }]
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# cut each leaf in two; returns {touched_nets added_or_moved_insts}
proc dq_halve_leaves {block leaves} {
  set dbu [$block getDbUnitsPerMicron]
  set touched {}
  set added {}
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] "wire_clkbuf_*"]]
  foreach entry $leaves {
    lassign $entry net driver sinks axis
    set sorted [lmap pair [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [dq_center $iterm] $axis] $iterm }]] {
      lindex $pair 1
    }]
    set half [expr { [llength $sorted] / 2 }]
    set low [lrange $sorted 0 [expr { $half - 1 }]]
    set high [lrange $sorted $half end]

    # the half nearer the driver stays on it
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    lassign [dq_center $driver] driver_x driver_y
    set distances {}
    foreach group [list $low $high] {
      lassign [dq_centroid $group] x y
      lappend distances [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    }
    if { [lindex $distances 0] <= [lindex $distances 1] } {
      set keep $low
      set other $high
    } else {
      set keep $high
      set other $low
    }
    lappend touched $net

    # driver beside its own half
    lassign [dq_centroid $keep] x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $distance > 10 * $dbu } {
      $driver_inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $driver_inst setPlacementStatus PLACED
      lappend added $driver_inst
      puts [format "leaf wire: %s moves %.1f um to its %d sinks of %s" [$driver_inst getName] \
        [expr { $distance / double($dbu) }] [llength $keep] [$net getName]]
    }

    # copy for the other half
    incr count
    lassign [dq_copy_driver $block $driver_inst "wire_clkbuf_$count" "wire_clknet_$count"] copy output inputs
    foreach input $inputs {
      if { [lsearch -exact $touched $input] < 0 } {
        lappend touched $input
      }
    }
    lassign [dq_centroid $other] x y
    foreach iterm $other {
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $copy setPlacementStatus PLACED
    lappend touched $output
    lappend added $copy
    puts "leaf wire: wire_clkbuf_$count ([$master getName]) takes [llength $other] of [llength $sinks] sinks of [$net getName]"
  }
  return [list $touched $added]
}
