# After the final global placement of the engine: scan chains stitched by
# location, then the placement checks. The placer never sees the chains, so
# they cannot pull units apart (run R26: functional wire 6% shorter at
# placement, and 805 fewer buffers).
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] check_place.tcl]
