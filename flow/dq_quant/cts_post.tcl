# After the clock tree: the engines' own branch, then the stock steps

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. macro_clock.tcl]

# Engine clock branch and the delay at the root of the top's tree
#
# The engines hang on a branch of their own: a buffer at the clock port, one at
# the middle of the engines' clock pins and one beside each pin, so that the
# four pins see nearly the same arrival. The rest of the port's loads, the
# top's whole tree, move behind a chain of buffers beside the port. The chain
# grows until the mean clock arrival of the top's registers is no earlier than
# that of the engines' registers (the engines' pins plus DQ_ENGINE_CLOCK_MEAN)
# at the slow corner and at the fast one. Both levels count their port budgets
# from those means, and the minimum budgets are 0 on either side, so the top
# must never lead (Timing constraints, Engine budgets).

proc dq_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc dq_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc dq_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# {min max} of the rising clock tree paths of clk_core in the engine's view
proc dq_view_clock_paths {libs} {
  foreach lib $libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"clk_core\")" $text]
    if { $start < 0 } {
      continue
    }
    set section [string range $text $start [string first "pin(" $text [expr { $start + 1 }]]]
    set found {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
      if { ![regexp $pattern $section -> value] } {
        utl::error FLW 962 "$lib: no ${kind}_clock_tree_path on clk_core"
      }
      lappend found $value
    }
    return $found
  }
  utl::error FLW 963 "no engine view with a clk_core pin in $libs"
}

# mean arrival at the engines' registers and at the top's, per corner (ps)
proc dq_offsets {} {
  estimate_parasitics -placement
  set found {}
  foreach corner {slow fast} inside $::env(DQ_ENGINE_CLOCK_MEAN) {
    set top [mean_clock_arrival clk_core $corner]
    if { $top <= 0 } {
      utl::error FLW 964 "no clock arrival at the top's registers"
    }
    set times {}
    foreach name $::dq_engine_clocks {
      set time [dq_arrival [get_pins "$name/clk_core"] $corner]
      if { $time eq "" } {
        utl::error FLW 967 "no clock arrival at $name/clk_core"
      }
      lappend times $time
    }
    dict set found $corner [list [expr { [dq_mean $times] * 1e12 + $inside }] $top]
  }
  return $found
}

proc dq_report_offsets {offsets count} {
  dict for {corner means} $offsets {
    lassign $means engine top
    puts [format "engine clock: %d delay buffers, %s: engine registers %.1f ps, top registers %.1f ps, top later by %.1f ps" \
      $count $corner $engine $top [expr { $top - $engine }]]
  }
}

proc dq_engine_clock_branch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set db [ord::get_db]
  set root [$block findNet clk_core]
  set box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set port_y [expr { max([$box yMin], [$core yMin]) / double($dbu) }]

  if { [llength $::env(DQ_ENGINE_CLOCK_MEAN)] != 2 } {
    utl::error FLW 969 "DQ_ENGINE_CLOCK_MEAN is '$::env(DQ_ENGINE_CLOCK_MEAN)', not two figures: the final engine's views give them"
  }
  foreach corner {slow fast} libs [list $::env(DQ_SLOW_LIBS) $::env(DQ_FAST_LIBS)] inside $::env(DQ_ENGINE_CLOCK_MEAN) {
    lassign [dq_view_clock_paths $libs] view_min view_max
    if { $inside < $view_min || $inside > $view_max } {
      utl::error FLW 965 "DQ_ENGINE_CLOCK_MEAN: $inside ps at $corner lies outside the view's clock tree paths ($view_min to $view_max ps)"
    }
  }

  # branch
  set pins {}
  foreach entry $::dq_engine_clocks {
    lassign $entry name net_name
    if { $net_name != "clk_core" } {
      utl::error FLW 966 "$name was clocked from $net_name, not from the clock port"
    }
    set iterm [[$block findInst $name] findITerm clk_core]
    lassign [$iterm getAvgXY] ok x y
    lappend pins [list $iterm [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  set ::dq_engine_clocks [lmap entry $::dq_engine_clocks { lindex $entry 0 }]
  set middle_y [dq_mean [lmap pin $pins { lindex $pin 2 }]]
  set leaf_x [expr { [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]] + $::env(DQ_MACRO_HALO) + 0.5 }]
  set trunk [dq_clock_net engine_clknet_root]
  set spine [dq_clock_net engine_clknet_middle]
  dq_buffer engine_clkbuf_root [$db findMaster BUFx12_ASAP7_75t_L] $port_x $port_y $root $trunk
  dq_buffer engine_clkbuf_middle [$db findMaster BUFx12_ASAP7_75t_L] $leaf_x $middle_y $trunk $spine
  foreach pin $pins {
    lassign $pin iterm x y
    set name [[$iterm getInst] getName]
    set leaf [dq_clock_net "engine_clknet_$name"]
    dq_buffer "engine_clkbuf_$name" [$db findMaster BUFx8_ASAP7_75t_L] $leaf_x $y $spine $leaf
    $iterm connect $leaf
  }

  # delay of the top's tree
  set chain_master [$db findMaster BUFx4_ASAP7_75t_SL]
  set count 0
  set offsets [dq_offsets]
  dq_report_offsets $offsets $count
  while { [lindex [dict get $offsets slow] 1] < [lindex [dict get $offsets slow] 0]
          || [lindex [dict get $offsets fast] 1] < [lindex [dict get $offsets fast] 0] } {
    incr count
    if { $count > 60 } {
      utl::error FLW 968 "the top's tree still leads the engines after 60 delay buffers"
    }
    set net [dq_clock_net "engine_delaynet_$count"]
    foreach iterm [dq_loads $root] {
      if { [[$iterm getInst] getName] != "engine_clkbuf_root" } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    dq_buffer "engine_delaybuf_$count" $chain_master $port_x [expr { $port_y + $count * 0.27 }] $root $net
    set offsets [dq_offsets]
  }
  dq_report_offsets $offsets $count
}

dq_engine_clock_branch

source [file join [file dirname [info script]] .. cts_post.tcl]
