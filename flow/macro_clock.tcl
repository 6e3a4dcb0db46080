# Early clocks for the SRAM macros
#
# After the tree is built we move each macro's clock onto the tree net whose
# arrival makes the macro's clock pins lead the registers that drive its inputs
# by the target at the fast corner, where the macro's 50 ps input hold is
# hardest to meet. What moves is the macro's own clock gate, or its clock pins
# where it has none. Only nets behind the same clock gate are candidates, so no
# gate is bypassed, and each candidate pays for its distance.

proc dq_arrival {pin corner} {
  set vertex [lindex [$pin vertices] end]
  set times [::clock_arrival::at_vertex $vertex rise]
  foreach clock [dict keys $times] {
    set corners [dict get $times $clock]
    if { [dict exists $corners $corner] } {
      return [dict get $corners $corner]
    }
    if { [dict size $corners] == 1 } {
      return [lindex $corners 1]
    }
  }
  return ""
}

proc dq_mean {values} {
  if { [llength $values] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc dq_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc dq_is_gate {inst} {
  return [string match "ICG*" [[$inst getMaster] getName]]
}

proc dq_is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

proc dq_clock_input {inst} {
  return [$inst findITerm [expr { [dq_is_gate $inst] ? "CLK" : "A" }]]
}

proc dq_macro_clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [string match "*clk*" [[$iterm getMTerm] getName]] } {
      lappend pins $iterm
    }
  }
  return $pins
}

# the net above any buffers that feed this one: a gate's output or the clock port's net
proc dq_domain_root {net} {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![dq_is_buffer [$driver getInst]] } {
      return $net
    }
    set net [[dq_clock_input [$driver getInst]] getNet]
  }
}

# every net reached from the root through buffers alone, with its driving pin
proc dq_domain_nets {root} {
  set found [list $root]
  set queue [list $root]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [dq_is_buffer $inst] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" && [lsearch -exact $found $output] < 0 } {
          lappend found $output
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc dq_net_source {net corner} {
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    set pin [dq_sta_pin $driver]
    set point [$driver getAvgXY]
  } else {
    # the clock port, where the tree starts
    set bterm [lindex [$net getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list 0.0 [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [list [dq_arrival $pin $corner] [lindex $point 1] [lindex $point 2]]
}

proc dq_early_macro_clocks {target_ps} {
  set corner fast
  set target [expr { $target_ps * 1e-12 }]
  # delay that a candidate's distance is charged, per um
  set distance_cost 0.2e-12
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] == "dq_engine" } {
      continue
    }
    set clock_pins [dq_macro_clock_pins $inst]
    if { [llength $clock_pins] == 0 } {
      continue
    }

    # registers that launch into the macro
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch $clock_pins $iterm] < 0 } {
        lappend inputs [dq_sta_pin $iterm]
      }
    }
    set launch {}
    foreach cell [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
      foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        set time [dq_arrival $pin $corner]
        if { $time ne "" } {
          lappend launch $time
        }
      }
    }
    set launch_mean [dq_mean $launch]
    set macro_times {}
    foreach iterm $clock_pins {
      set time [dq_arrival [dq_sta_pin $iterm] $corner]
      if { $time eq "" } {
        utl::warn FLW 952 "[$inst getName]/[[$iterm getMTerm] getName]: no clock arrival"
        continue
      }
      lappend macro_times $time
    }
    set macro_mean [dq_mean $macro_times]
    if { $launch_mean eq "" || $macro_mean eq "" } {
      utl::warn FLW 950 "[$inst getName]: no clock arrival at the macro or its launching registers"
      continue
    }

    # the macro's own gate, below any buffers, or else its clock pins
    set moved $clock_pins
    set net [[lindex $clock_pins 0] getNet]
    set root [dq_domain_root $net]
    set driver [$root getFirstOutput]
    if { $driver ne "NULL" && [dq_is_gate [$driver getInst]] \
           && [llength [$root getITerms]] <= [llength $clock_pins] + 2 } {
      set gate [$driver getInst]
      set moved [list [dq_clock_input $gate]]
      set net [[lindex $moved 0] getNet]
      set root [dq_domain_root $net]
    }
    set moved_time [dq_arrival [dq_sta_pin [lindex $moved 0]] $corner]
    if { $moved_time eq "" } {
      utl::warn FLW 953 "[$inst getName]: no clock arrival where its clock would be moved"
      continue
    }
    set location [[lindex $moved 0] getAvgXY]

    set lead [expr { $launch_mean - $macro_mean }]
    set best_net $net
    set best_lead $lead
    set best_cost [expr { abs($lead - $target) }]
    foreach candidate [dq_domain_nets $root] {
      lassign [dq_net_source $candidate $corner] time x y
      if { $time eq "" } {
        continue
      }
      set distance [expr { (abs($x - [lindex $location 1]) + abs($y - [lindex $location 2])) / double($dbu) }]
      set estimate [expr { $lead + ($moved_time - $time) - $distance * $distance_cost }]
      set cost [expr { abs($estimate - $target) + $distance * $distance_cost }]
      if { $cost < $best_cost } {
        set best_net $candidate
        set best_lead $estimate
        set best_cost $cost
      }
    }

    if { $best_net ne $net } {
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $best_net
      }
    }
    puts [format "macro clock %s: %s moved to %s, lead %.1f ps, estimated %.1f ps (target %s ps at %s)" \
      [$inst getName] [[[lindex $moved 0] getInst] getName] [$best_net getName] [expr { $lead * 1e12 }] \
      [expr { $best_lead * 1e12 }] $target_ps $corner]
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] == "dq_engine" } {
      continue
    }
    foreach iterm [dq_macro_clock_pins $inst] {
      set pin [dq_sta_pin $iterm]
      puts [format "macro clock pin %s: %.1f ps at %s" [get_full_name $pin] \
        [expr { [dq_arrival $pin $corner] * 1e12 }] $corner]
    }
  }
}
