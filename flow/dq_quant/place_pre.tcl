# Global placement spilled the shared column's overflow into the west strip, a
# whole engine away from its loads. A partial blockage at 10% leaves room for
# the lane port buffers only. The legalizer would take it as hard, so
# resize_pre.tcl removes it again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr { [$core xMin] / double($dbu) }]
set south [expr { [$core yMin] / double($dbu) }]
set north [expr { [$core yMax] / double($dbu) }]
create_blockage -region [list $west $south [expr { $west + $::env(DQ_TOP_WEST_STRIP) }] $north] -max_density 0.1
