# Shared by the timing and power ECO sessions: names, reports, the masters
# before the session, and the swap list that flow/eco_apply.py makes on the
# routed database.

# name -> master of every instance
proc dq_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Writes every change as "name before after" and stops unless each one is a
# threshold-voltage twin in place, with no cell added or removed.
proc dq_write_twins {block masters path stage} {
  set swaps [open $path w]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      utl::error FLW 954 "$stage: $name was added"
    }
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if { $before ne $after } {
      if { [regsub {_(SL|L|R)$} $before ""] ne [regsub {_(SL|L|R)$} $after ""] } {
        utl::error FLW 955 "$stage: $name went from $before to $after, which is not a twin"
      }
      puts $swaps "$name $before $after"
      incr swapped
    }
  }
  close $swaps
  if { [dict size $masters] != [llength [$block getInsts]] } {
    utl::error FLW 956 "$stage: cells were removed"
  }
  return $swapped
}

proc dq_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Cells are kept by their name without escapes, which is how both the database
# and the timing reports can be matched.
proc dq_key {name} {
  return [string map {\\ ""} $name]
}

# Path ends from find_timing_paths crash on their properties in this build
# (sta::Path::vertex), so paths are read back from report_checks.
proc dq_report {args} {
  sta::redirect_string_begin
  report_checks {*}$args
  return [sta::redirect_string_end]
}

# a pin by its name as the database or a report writes it
proc dq_pin {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} [dq_key $name]]] {
    set pin [sta::find_pin $candidate]
    if { $pin ne "NULL" && $pin ne "" } {
      return $pin
    }
  }
  return [get_pins -quiet [string map {[ \\[ ] \\]} [dq_key $name]]]
}

# a port or pin by name: a bit of a bus port is found only by its plain name
proc dq_object {name} {
  set plain [dq_key $name]
  set pattern [dq_escape $plain]
  foreach candidate [list $plain $pattern] {
    set port [get_ports -quiet $candidate]
    if { $port ne "" } {
      return $port
    }
  }
  return [dq_pin $plain]
}

# the driver pins of the net on a pin or port
proc dq_drivers {name} {
  # a port: the timer finds no net of a port, so the database gives the
  # output pins on the port's net
  set bterm [[ord::get_db_block] findBTerm [dq_key $name]]
  if { $bterm ne "NULL" } {
    set drivers {}
    set net [$bterm getNet]
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend drivers [dq_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    return $drivers
  }
  set pin [dq_pin $name]
  if { [llength $pin] != 1 } {
    return {}
  }
  if { [get_property $pin direction] eq "output" } {
    return $pin
  }
  return [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
}
