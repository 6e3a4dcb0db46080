# Threshold-voltage mix and standard-cell leakage of one database at one corner
#
# Prints one line: the cells of each flavour (fill and macros left out, as
# the SLVT share of check-final counts them) and the leakage of the
# standard cells from report_power's groups, macros left out. Leakage is read
# with OpenSTA's default state probabilities, since no activity is given.
#
#   DQ_VT_DB      database
#   DQ_VT_LABEL   name printed for it
#   DQ_VT_CORNER  TT or SS

set corner $::env(DQ_VT_CORNER)
if { $corner ni {TT SS} } {
  error "vt report: corner $corner is neither TT nor SS"
}
read_db $::env(DQ_VT_DB)
set libraries {}
foreach kind {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT RVT SLVT} {
    set found [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${kind}_${flavor}_${corner}_nldm_2*]
    if { [llength $found] != 1 } {
      error "vt report: [llength $found] Liberty files for $kind $flavor at $corner"
    }
    lappend libraries {*}$found
  }
}
foreach library $libraries {
  read_liberty $library
}

set counts [dict create SL 0 L 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor] } {
    dict incr counts $flavor
  }
}

sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
set leakage 0.0
set groups 0
foreach line [split $text "\n"] {
  if { [regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group value] } {
    set leakage [expr { $leakage + $value }]
    incr groups
  }
}
if { $groups != 3 } {
  error "vt report: found $groups of the three standard-cell groups in report_power"
}
set total [expr { [dict get $counts SL] + [dict get $counts L] + [dict get $counts R] }]
puts [format "vt report: %s %s cells %d SLVT %d (%.1f%%) LVT %d RVT %d leakage %.4f mW" \
        $::env(DQ_VT_LABEL) $corner $total [dict get $counts SL] \
        [expr { 100.0 * [dict get $counts SL] / max(1, $total) }] [dict get $counts L] [dict get $counts R] \
        [expr { $leakage * 1e3 }]]
