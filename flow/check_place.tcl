# Stop the flow after global placement on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply pin.

namespace eval check_place {
  variable failures {}
  variable unmatched {}

  proc fail { message } {
    variable failures
    lappend failures $message
    utl::warn FLW 931 $message
  }

  proc unconstrained_endpoints { } {
    set report [file join $::env(REPORTS_DIR) unconstrained_endpoints.rpt]
    check_setup -unconstrained_endpoints -verbose > $report
    set text [read [set channel [open $report]]]
    close $channel
    if { [regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count] && $count > 0 } {
      fail "$count unconstrained endpoints, listed in $report"
    }
  }

  # Re-read the SDC with the object finders wrapped, so each pattern that
  # finds nothing is named.
  proc sdc_patterns { } {
    variable unmatched
    set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    foreach finder $finders {
      rename ::$finder ::check_place::original_$finder
      proc ::$finder { args } [string map [list @FINDER@ $finder] {
        set flags {}
        set patterns {}
        for { set i 0 } { $i < [llength $args] } { incr i } {
          set word [lindex $args $i]
          if { $word in {-of_objects -filter -hsc} } {
            lappend flags $word [lindex $args [incr i]]
          } elseif { [string index $word 0] == "-" } {
            lappend flags $word
          } else {
            lappend patterns {*}$word
          }
        }
        if { "-quiet" ni $flags } {
          foreach pattern $patterns {
            if { [llength [::check_place::original_@FINDER@ -quiet {*}$flags $pattern]] == 0 } {
              lappend ::check_place::unmatched "@FINDER@ $pattern"
            }
          }
        }
        return [uplevel 1 [list ::check_place::original_@FINDER@ {*}$args]]
      }]
    }
    set status [catch { read_sdc $::env(DQ_SDC_FILE) } message]
    foreach finder $finders {
      rename ::$finder {}
      rename ::check_place::original_$finder ::$finder
    }
    if { $status } {
      fail "SDC does not read back: $message"
    }
    foreach entry [lsort -unique $unmatched] {
      fail "SDC pattern matches nothing: $entry"
    }
  }

  # An exception whose pins or cells were removed from the netlist keeps its
  # value and loses its objects, and then bounds every path.
  proc open_exceptions { } {
    set path [file join $::env(REPORTS_DIR) check_place.sdc]
    write_sdc -no_timestamp $path
    set channel [open $path]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text "\n"] {
      if { [regexp {^set_(false_path|max_delay|min_delay|multicycle_path)\M} $line]
           && ![regexp {\s-(rise_|fall_)?(from|to|through)\M} $line] } {
        fail "constraint bounds every path: [string trim $line]"
      }
    }
  }

  proc macros { } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]

    set macros {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] == "BLOCK" } {
        lappend macros $inst
      }
    }
    foreach inst $macros {
      set name [$inst getName]
      set box [$inst getBBox]
      if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
      }
      if { [$inst getOrient] ni {R0 MY} } {
        fail "macro $name is in [$inst getOrient], not R0 or MY"
      }
      if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
           || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
        fail "macro $name leaves the core"
      }
      if { ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height } {
        fail "macro $name is off the placement grid"
      }
      foreach other $macros {
        if { $other == $inst } {
          continue
        }
        set near [$other getBBox]
        if { [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
             && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax] } {
          fail "macro $name overlaps [$other getName]"
        }
      }
    }
  }

  # Cells added by timing repair get their supplies from the grid's rules here.
  proc supplies { } {
    set block [ord::get_db_block]
    global_connect
    set open 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if { $type ni {POWER GROUND} } {
          continue
        }
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != $type } {
          if { $open < 10 } {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
          }
          incr open
        }
      }
    }
    if { $open >= 10 } {
      fail "$open supply pins in all are not on a supply net"
    }
    # the grid itself, and every fixed instance on it
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} } {
        if { [catch { check_power_grid -net [$net getName] -floorplanning } result] || $result != 1 } {
          fail "supply net [$net getName] fails check_power_grid: $result"
        }
      }
    }
  }

  proc run { } {
    variable failures
    unconstrained_endpoints
    open_exceptions
    sdc_patterns
    macros
    supplies
    if { [llength $failures] > 0 } {
      utl::error FLW 930 "placement check failed:\n  [join $failures "\n  "]"
    }
    utl::info FLW 932 "placement check passed"
  }
}

check_place::run
