# Each lane's coef_* pins on the west edge and lvl_* pins on the east edge, both
# within the lane's engine stripe. ctx_* at the middle of the east edge, cfg_*
# at the east end of the south edge, clocks, resets and scan west of them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr { ([$core yMin] + [$core yMax]) / 2.0 / $dbu }]
set channel_south [expr { $middle - $::env(DQ_CONTEXT_CHANNEL) / 2.0 }]
set channel_north [expr { $middle + $::env(DQ_CONTEXT_CHANNEL) / 2.0 }]

# lane stripes and the west edge of the shared column, from the placed engines
set stripes [dict create]
set shared_west 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "dq_engine" } {
    continue
  }
  set box [$inst getBBox]
  set net [[$inst findITerm coef_valid] getNet]
  foreach bterm [$net getBTerms] {
    regexp {^coef_valid\[(\d+)\]$} [$bterm getName] -> lane
  }
  dict set stripes $lane [list [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  set shared_west [expr { max($shared_west, [$box xMax] / double($dbu)) }]
}
set shared_east [expr { [$core xMax] / double($dbu) }]
set shared_middle [expr { ($shared_west + $shared_east) / 2.0 }]

# bits of every bus, so a lane's share of a port can be told
set width [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index] } {
    dict incr width $base
  }
}

set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^(coef_\w+|lvl_\w+)\[(\d+)\]$} $name -> base index] } {
    set lane [expr { $index / ([dict get $width $base] / [dict size $stripes]) }]
    set side [expr { [string match coef_* $base] ? "west" : "east" }]
    dict lappend groups "$side $lane" $name
  } elseif { [string match ctx_* $name] } {
    dict lappend groups ctx $name
  } elseif { [string match cfg_* $name] } {
    dict lappend groups cfg $name
  } else {
    dict lappend groups south $name
  }
}

dict for {group names} $groups {
  lassign $group side lane
  switch $side {
    west {
      lassign [dict get $stripes $lane] low high
      set region "left:$low-$high"
    }
    east {
      # keep clear of the ctx_* window
      lassign [dict get $stripes $lane] low high
      if { $low < $channel_north && $high > $channel_south } {
        if { $channel_south - $low > $high - $channel_north } {
          set high $channel_south
        } else {
          set low $channel_north
        }
      }
      set region "right:$low-$high"
    }
    ctx {
      set region "right:$channel_south-$channel_north"
    }
    cfg {
      set region "bottom:$shared_middle-$shared_east"
    }
    south {
      set region "bottom:$shared_west-$shared_middle"
    }
  }
  set_io_pin_constraint -pin_names $names -region $region
}
