# Shared by the timing and power ECO sessions: the masters before the session,
# and the swap list that flow/eco_apply.py makes on the routed database.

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
