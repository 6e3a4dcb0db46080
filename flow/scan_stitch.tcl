# Scan chains stitched by location after a global placement (the level's hook
# decides which), each on the one clock that DQ_SCAN_CHAINS gives it.

namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable clock_of_net [dict create]
  # SDFHx1 has only QN, so the chains invert at every stage.
  variable output_pin QN

  proc is_flop { inst } {
    return [expr { [[$inst getMaster] findMTerm CLK] != "NULL" && [[$inst getMaster] findMTerm GCLK] == "NULL" }]
  }

  proc input_pins { inst } {
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend pins $iterm
      }
    }
    return $pins
  }

  proc loads { net } {
    set pins {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend pins $iterm
      }
    }
    return $pins
  }

  proc driver { net } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return [list pin $iterm]
      }
    }
    return {none {}}
  }

  # the clock port behind a clock pin, through buffers, inverters and clock gates
  proc clock_port { net } {
    variable clock_of_net
    if { $net == "NULL" } {
      return ""
    }
    if { [dict exists $clock_of_net $net] } {
      return [dict get $clock_of_net $net]
    }
    lassign [driver $net] kind what
    set result ""
    if { $kind == "port" } {
      set result $what
    } elseif { $kind == "pin" } {
      set inst [$what getInst]
      set master [$inst getMaster]
      if { [$master findMTerm GCLK] != "NULL" } {
        set result [clock_port [[$inst findITerm CLK] getNet]]
      } else {
        set inputs [input_pins $inst]
        if { [llength $inputs] == 1 } {
          set result [clock_port [[lindex $inputs 0] getNet]]
        }
      }
    }
    dict set clock_of_net $net $result
    return $result
  }

  proc port_clock { name } {
    foreach {pattern clock} [string map {: " "} $::env(DQ_PORT_CLOCKS)] {
      if { [string match $pattern $name] } {
        return $clock
      }
    }
    return ""
  }

  # clocks of the flops and ports within a few gates of a D pin
  proc source_clocks { net depth } {
    if { $net == "NULL" } {
      return {}
    }
    lassign [driver $net] kind what
    if { $kind == "port" } {
      return [list [port_clock $what]]
    }
    if { $kind != "pin" } {
      return {}
    }
    set inst [$what getInst]
    if { [is_flop $inst] } {
      return [list [clock_port [[$inst findITerm CLK] getNet]]]
    }
    if { $depth == 0 } {
      return {}
    }
    set clocks {}
    foreach iterm [input_pins $inst] {
      lappend clocks {*}[source_clocks [$iterm getNet] [expr { $depth - 1 }]]
    }
    return [lsort -unique $clocks]
  }

  # The single flop that a synchronizer's first stage feeds, through the few
  # gates of a synchronous reset, or "" when it feeds more or a port.
  proc only_follower { inst } {
    variable output_pin
    set flops {}
    set pending [list [list [[$inst findITerm $output_pin] getNet] 3]]
    while { [llength $pending] > 0 } {
      set pending [lassign $pending entry]
      lassign $entry net depth
      if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
        return ""
      }
      foreach load [loads $net] {
        set next [$load getInst]
        if { [is_flop $next] } {
          lappend flops $next
        } elseif { $depth > 0 } {
          foreach iterm [$next getITerms] {
            if { [$iterm isOutputSignal] } {
              lappend pending [list [$iterm getNet] [expr { $depth - 1 }]]
            }
          }
        } else {
          return ""
        }
      }
    }
    set flops [lsort -unique $flops]
    return [expr { [llength $flops] == 1 ? [lindex $flops 0] : "" }]
  }

  proc position { inst } {
    variable dbu
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }

  # Order a band as a U that leaves the pin edge on one half and returns on the
  # other, snaking across columns of 2.16 um.
  proc order_band { flops side } {
    set items [lmap inst $flops { list $inst {*}[position $inst] }]
    if { $side == "east" } {
      set along 1
      set cross 2
      set away -decreasing
      set back -increasing
    } else {
      set along 2
      set cross 1
      set away -increasing
      set back -decreasing
    }
    set sorted [lsort -real -index $along $items]
    set half [expr { [llength $sorted] / 2 }]
    set result {}
    foreach part [list [lrange $sorted $half end] [lrange $sorted 0 [expr { $half - 1 }]]] direction [list $away $back] {
      set columns [dict create]
      foreach item $part {
        dict lappend columns [expr { int(floor([lindex $item $cross] / 2.16)) }] $item
      }
      set flip 0
      foreach column [lsort -integer $direction [dict keys $columns]] {
        set order [expr { $flip ? "-decreasing" : "-increasing" }]
        foreach item [lsort -real $order -index $along [dict get $columns $column]] {
          lappend result [lindex $item 0]
        }
        set flip [expr { !$flip }]
      }
    }
    return $result
  }

  proc split_bands { flops count side } {
    set axis [expr { $side == "east" ? 2 : 1 }]
    set items [lsort -real -index $axis [lmap inst $flops { list $inst {*}[position $inst] }]]
    set bands {}
    set total [llength $items]
    for { set i 0 } { $i < $count } { incr i } {
      set first [expr { $i * $total / $count }]
      set last [expr { ($i + 1) * $total / $count - 1 }]
      lappend bands [lmap item [lrange $items $first $last] { lindex $item 0 }]
    }
    return $bands
  }

  proc output_net { inst name } {
    variable block
    variable output_pin
    set iterm [$inst findITerm $output_pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $name]
      $iterm connect $net
    }
    return $net
  }

  proc stitch { } {
    variable block
    variable output_pin

    set side $::env(DQ_SCAN_PIN_SIDE)
    set flops [dict create]
    set flop_count 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] findMTerm SI] == "NULL" } {
        continue
      }
      set clock [clock_port [[$inst findITerm CLK] getNet]]
      if { $clock == "" } {
        utl::error FLW 920 "no clock port found for scan flop [$inst getName]"
      }
      dict lappend flops $clock $inst
      incr flop_count
    }

    set chains [dict create]
    foreach entry $::env(DQ_SCAN_CHAINS) {
      lassign [split $entry :] clock index
      dict lappend chains $clock $index
    }
    foreach clock [dict keys $flops] {
      if { ![dict exists $chains $clock] } {
        utl::error FLW 921 "scan flops on $clock but no chain for that clock"
      }
    }

    # synchronizer first stages and the flop that each feeds
    set follower [dict create]
    set followed [dict create]
    if { [dict size $flops] > 1 } {
      dict for {clock members} $flops {
        foreach inst $members {
          set sources [source_clocks [[$inst findITerm D] getNet] 3]
          if { [llength [lsearch -all -inline -not -exact $sources $clock]] == 0 } {
            continue
          }
          set next [only_follower $inst]
          if { $next != "" && [clock_port [[$next findITerm CLK] getNet]] != $clock } {
            set next ""
          }
          dict set follower $inst $next
          if { $next != "" } {
            dict set followed $next $inst
          }
        }
      }
      utl::info FLW 922 "[dict size $follower] flops capture from another clock"
    }

    set stitched 0
    dict for {clock indices} $chains {
      if { ![dict exists $flops $clock] } {
        utl::error FLW 923 "chain on $clock has no scan flops"
      }
      foreach band [split_bands [dict get $flops $clock] [llength $indices] $side] index $indices {
        set order {}
        foreach inst [order_band $band $side] {
          if { [dict exists $followed $inst] } {
            continue
          }
          lappend order $inst
          if { [dict exists $follower $inst] && [dict get $follower $inst] != "" } {
            lappend order [dict get $follower $inst]
          }
        }
        # never end a chain on a first stage that feeds no single flop
        set last [lindex $order end]
        if { [dict exists $follower $last] && [llength $order] > 1 } {
          set order [lreplace $order end-1 end $last [lindex $order end-1]]
        }
        # Nor start one there: the crossing's bound to the first stage would
        # then cover the path from the scan port too.
        if { [dict exists $follower [lindex $order 0]] } {
          foreach inst $order {
            if { ![dict exists $follower $inst] && ![dict exists $followed $inst] } {
              set order [linsert [lsearch -all -inline -not -exact $order $inst] 0 $inst]
              break
            }
          }
        }

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if { $scan_in == "NULL" || $scan_out == "NULL" } {
          utl::error FLW 924 "no scan ports for chain $index"
        }

        set net [$scan_in getNet]
        set position 0
        foreach inst $order {
          [$inst findITerm SI] connect $net
          set net [output_net $inst "scan_chain${index}_$position"]
          incr position
        }

        # the port was tied low in the RTL
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
          if { [llength [loads $tie_net]] == 0 } {
            foreach iterm [$tie_net getITerms] {
              odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
          }
        }
        utl::info FLW 925 "chain $index on $clock: [llength $order] flops"
        incr stitched [llength $order]
      }
    }
    if { $stitched != $flop_count } {
      utl::error FLW 926 "stitched $stitched of $flop_count scan flops"
    }
  }
}

scan_stitch::stitch
