# Engines as stripes on the west, engine 0 at the south, each east of the
# strip of rows that holds the lane ports' buffers. Context buffers at the east
# of the shared column, pins west to the converter, on either side of a channel
# at mid-height for the ctx_* pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]
set core_south [expr { [$core yMin] / double($dbu) }]
set core_north [expr { [$core yMax] / double($dbu) }]
set site [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]

proc instances_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

# the lane of an engine is the index of the top's coef_valid bit that reaches it
proc engine_lane { inst } {
  set net [[$inst findITerm coef_valid] getNet]
  if { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [regexp {^coef_valid\[(\d+)\]$} [$bterm getName] -> lane] } {
        return $lane
      }
    }
  }
  utl::error FLW 950 "no coef_valid port reaches engine [$inst getName]"
}

set engines [instances_of $block dq_engine]
if { [llength $engines] != 4 } {
  utl::error FLW 951 "expected four engines, found [llength $engines]"
}
set engine_west [expr { $core_west + $::env(DQ_TOP_WEST_STRIP) }]
foreach inst $engines {
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  set y [expr { $core_south + [engine_lane $inst] * $height }]
  place_macro -macro_name [$inst getName] -location [list $engine_west $y] -orientation R0
  $inst setPlacementStatus LOCKED
}

# context buffers, snapped to 2.16 um so their M4 pins sit on track
proc on_grid { y } {
  return [expr { round($y / 2.16) * 2.16 }]
}
set middle [expr { ($core_south + $core_north) / 2.0 }]
foreach inst [instances_of $block fakeram_256x64] {
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set x [expr { $core_west + floor(($core_east - $::env(DQ_TOP_EAST_CHANNEL) - $width - $core_west) / $site) * $site }]
  if { [string match *u_buffer0* [$inst getName]] } {
    set y [on_grid [expr { $middle - $::env(DQ_CONTEXT_CHANNEL) / 2.0 - $height }]]
  } elseif { [string match *u_buffer1* [$inst getName]] } {
    set y [on_grid [expr { $middle + $::env(DQ_CONTEXT_CHANNEL) / 2.0 }]]
  } else {
    utl::error FLW 952 "context buffer [$inst getName] is neither u_buffer0 nor u_buffer1"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus LOCKED
}
