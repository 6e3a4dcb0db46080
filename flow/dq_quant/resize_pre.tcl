set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# west strip blockage of global placement
set strip_east [expr { [$core xMin] + round($::env(DQ_TOP_WEST_STRIP) * $dbu) }]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] == [$core xMin] && [$box xMax] == $strip_east } {
    odb::dbBlockage_destroy $blockage
  }
}

# The resizer's buffer_ports leaves out inputs that the SDC holds by case
# analysis, so scan_en gets its port buffer here, at its pin. The case analysis
# stays on the port and reaches the scan enables through the buffer.
set pin [[$block findBTerm scan_en] getBBox]
set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu) }]
set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu) }]
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L \
  -location [list $x $y] -buffer_name scan_en_buffer
