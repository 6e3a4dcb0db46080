source [file join [file dirname [info script]] .. cts_pre.tcl]

# Engines off the clock while the tree is built
#
# The tree builder balances every sink to the latest one and counts an engine
# as its latest register (the view's max_clock_tree_path, rise and fall
# averaged), so the top's registers came out about 110 ps after the engines'
# mean at SS (run R13). The engines are clocked again on a branch of their own
# in cts_post.tcl, where the top's tree is delayed to their mean instead.
set ::dq_engine_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "dq_engine" } {
    continue
  }
  set iterm [$inst findITerm clk_core]
  lappend ::dq_engine_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "engine clocks: [llength $::dq_engine_clocks] engines taken off the clock for the tree"
