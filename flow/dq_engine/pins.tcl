# Lane input on the west edge, everything else on the east edge

set west {}
set east {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [string match coef_* [$bterm getName]] } {
    lappend west [$bterm getName]
  } else {
    lappend east [$bterm getName]
  }
}

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
