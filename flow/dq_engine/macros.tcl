# Ring macros of the traceback: copy A mirrored (pins east) and copy B in R0
# (pins west), facing each other across the traceback logic near the east edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set rings {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
    lappend rings $inst
  }
}

proc ring_copy { rings pattern } {
  set found [lsearch -all -inline -glob [lmap inst $rings { $inst getName }] $pattern]
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one ring macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set ring_a [ring_copy $rings "*u_ring_a/*"]
set ring_b [ring_copy $rings "*u_ring_b/*"]

set master [[$block findInst $ring_b] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set core_east [expr { [$core xMax] / double($dbu) }]

set core_west [expr { [$core xMin] / double($dbu) }]
set site [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]

# west on to the site grid
proc on_sites { x origin site } {
  return [expr { $origin + floor(($x - $origin) / $site + 1e-6) * $site }]
}
set ring_b_x [on_sites [expr { $core_east - $::env(DQ_ENGINE_EAST_CHANNEL) - $width }] $core_west $site]
set ring_a_x [on_sites [expr { $ring_b_x - $::env(DQ_TRACEBACK_GAP) - $width }] $core_west $site]

place_macro -macro_name $ring_a -location [list $ring_a_x $::env(DQ_RING_Y)] -orientation MY
place_macro -macro_name $ring_b -location [list $ring_b_x $::env(DQ_RING_Y)] -orientation R0

foreach name [list $ring_a $ring_b] {
  [$block findInst $name] setPlacementStatus LOCKED
}
