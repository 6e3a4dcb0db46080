# Gate-level netlist of one database, without the physical-only cells

read_db $::env(GATE_DB)
set block [ord::get_db_block]

# Taps, fillers and decaps have no signal pin and no simulation model. They are
# removed from the block in memory only, since the database is not written back.
set removed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
  if { [llength $signals] == 0 } {
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(GATE_NETLIST)
puts "netlist: [llength [$block getInsts]] cells, left out: $removed"
