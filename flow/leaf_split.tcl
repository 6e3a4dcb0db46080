# Leaf clock nets split by span
#
# On a core as long and flat as the engine's, the tree builder can leave one
# leaf driver with sinks 100 um apart (run R05: 71 ps of clock slew at TT, and
# a port register clocked 71 ps after the mean). Each leaf net whose sinks spread
# wider than the limit is cut into groups along its longer side, and every group
# but the one at the driver gets a copy of the driver (a buffer, or a clock gate
# with the same enables) at its centroid, fed from the driver's own input net.
# Macro clock pins stay where the tree stage hung them (early macro clocks). The
# top's configuration column is tall and narrow, so a leaf there is cut along y
# (run R24: one register 70 um below the rest of its leaf, 66.9 ps at TT).

proc dq_is_clock_driver {inst} {
  set master [[$inst getMaster] getName]
  return [expr { [string match "BUF*" $master] || [string match "ICG*" $master] }]
}

proc dq_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# register sinks of a clock net behind a buffer or clock gate
proc dq_leaf_sinks {net} {
  if { [$net getSigType] != "CLOCK" } {
    return {}
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![dq_is_clock_driver [$driver getInst]] } {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![dq_is_clock_driver $inst] && ![$inst isBlock] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A copy of a leaf's driver with its own output net, fed from the driver's
# inputs, so a clock gate's copy shares its enable. Returns {copy output
# input_nets}; the copy is not placed yet.
proc dq_copy_driver {block driver_inst name net_name} {
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  set inputs {}
  foreach iterm [$driver_inst getITerms] {
    set copy_term [$copy findITerm [[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      $copy_term connect $output
    } elseif { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      $copy_term connect [$iterm getNet]
      lappend inputs [$iterm getNet]
    }
  }
  return [list $copy $output $inputs]
}

# leaf nets wider than the limit along x or y, each as {net driver sinks width axis}
proc dq_stretched_leaves {block span_um} {
  set limit [expr { round($span_um * [$block getDbUnitsPerMicron]) }]
  set found {}
  foreach net [$block getNets] {
    set sinks [dq_leaf_sinks $net]
    if { [llength $sinks] < 2 } {
      continue
    }
    set driver [$net getFirstOutput]
    set xs [lmap iterm $sinks { lindex [dq_center $iterm] 0 }]
    set ys [lmap iterm $sinks { lindex [dq_center $iterm] 1 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $height > $width && $height > $limit } {
      lappend found [list $net $driver $sinks $height 1]
    } elseif { $width > $limit } {
      lappend found [list $net $driver $sinks $width 0]
    }
  }
  return $found
}

# split the nets; returns {touched_nets added_insts}
proc dq_split_leaves {block stretched span_um} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { round($span_um * $dbu) }]
  set touched {}
  set added {}
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] "split_clkbuf_*"]]
  foreach entry $stretched {
    lassign $entry net driver sinks width axis
    set sorted [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [dq_center $iterm] $axis] $iterm }]]
    set groups [expr { int(ceil(double($width) / $limit)) }]
    set left [lindex $sorted 0 0]
    set bins {}
    foreach pair $sorted {
      set bin [expr { min($groups - 1, int(($groups * ([lindex $pair 0] - $left)) / ($width + 1))) }]
      dict lappend bins $bin [lindex $pair 1]
    }

    # the group nearest the driver stays on it
    set driver_inst [$driver getInst]
    set driver_position [lindex [dq_center $driver] $axis]
    set keep ""
    set best ""
    dict for {bin members} $bins {
      set positions [lmap iterm $members { lindex [dq_center $iterm] $axis }]
      set distance [expr { abs([tcl::mathop::+ {*}$positions] / [llength $positions] - $driver_position) }]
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
      lassign [dq_copy_driver $block $driver_inst "split_clkbuf_$count" "split_clknet_$count"] copy output inputs
      foreach input $inputs {
        if { [lsearch -exact $touched $input] < 0 } {
          lappend touched $input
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
      $copy setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2 }] \
        [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2 }]
      $copy setPlacementStatus PLACED
      lappend touched $output
      lappend added $copy
      puts "leaf split: split_clkbuf_$count ([$master getName]) takes [llength $members] of [llength $sinks] sinks of [$net getName]"
    }
  }
  return [list $touched $added]
}
