# One view of a final level for chip integration: abstract LEF, parasitics,
# or the resolved SDC of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(DQ_VIEW_DB)
source $::env(SET_RC_TCL)

set view $::env(DQ_VIEW)
set output $::env(DQ_VIEW_OUTPUT)

if { $view == "lef" } {
  # Every layer that the block uses, M7 included, is obstructed, so the chip
  # routes across it on M8 and M9 only.
  source [file join [file dirname [info script]] abstract_lef.tcl]
  dq_abstract_lef $output 1
  exit
}

if { $view == "spef" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $output
  exit
}

if { $view != "sdc" } {
  utl::error FLW 950 "unknown view $view"
}

# The SDC asks for the mean clock arrival, so the parasitics come first. They
# are read again after it, because a load set after an arrival was asked for
# is timed wrongly until then.
read_spef $::env(DQ_VIEW_SPEF)

# The kit's clock gate passes no clock in OpenSTA once scan_en is held at 1,
# so in shift mode at_mean_arrival would take the mean over the ungated registers
# alone. Case analysis is held back until the constraints are read, so that
# the mean covers every register in both modes, as in sign-off's timing.
set held_cases {}
proc ::set_case_analysis { args } {
  lappend ::held_cases $args
}

set ::clock_tree_built 1
foreach sdc $::env(DQ_VIEW_SDC) {
  read_sdc $sdc
}
rename ::set_case_analysis {}
foreach case $held_cases {
  sta::set_case_analysis {*}$case
}
read_spef $::env(DQ_VIEW_SPEF)
report_parasitic_annotation

write_sdc -no_timestamp -digits 4 $output
