# After the clock tree: budgets on the built tree, early macro clocks, repair

# The flow drops SDC_FILE before this stage, so the path comes as DQ_SDC_FILE.
set ::clock_tree_built 1
source $::env(DQ_SDC_FILE)

# The functional SDC holds scan_en at 0. The flow leaves it free from here on,
# so that hold repair sees the shift paths too. Sign-off holds it in both modes,
# so its own timing never counts in the flow.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Each macro leads the registers that drive it by 50 ps at the fast corner,
# where its 50 ps input hold is checked.
source [file join [file dirname [info script]] macro_clock.tcl]
dq_early_macro_clocks 50

# stretched leaf nets
source [file join [file dirname [info script]] leaf_split.tcl]
set stretched [dq_stretched_leaves [ord::get_db_block] $::env(ECO_LEAF_SPAN)]
puts "leaf split: [llength $stretched] leaf clock nets wider than $::env(ECO_LEAF_SPAN) um"
dq_split_leaves [ord::get_db_block] $stretched $::env(ECO_LEAF_SPAN)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
