# Views of the engine for the top: the abstract LEF, or the Liberty model of the
# one corner loaded in this session

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(DQ_VIEW_DB)

# The inputs get no driving cell here, since write_timing_model would add its
# delay to every arc that the top sees.
set ::env(DQ_TIMING_VIEWS) 1
set source $::env(DQ_VIEW_SOURCE)
set ::clock_tree_built [expr { $source != "placed" }]
read_sdc $::env(DQ_VIEW_SDC)
source $::env(SET_RC_TCL)

if { $::env(DQ_VIEW) == "lef" } {
  # The routes of an engine that is not routed yet are not known, so its
  # abstract obstructs every layer up to the die edge.
  source [file join [file dirname [info script]] abstract_lef.tcl]
  dq_abstract_lef $::env(DQ_VIEW_OUTPUT) [expr { $source == "final" }]
} else {
  if { [llength $::env(CORNERS)] != 1 } {
    utl::error FLW 940 "a timing view needs exactly one corner, not $::env(CORNERS)"
  }
  # The routed engine is extracted. A tree that is not routed yet is estimated
  # as the tree stage estimates it, with its clock wires on M5.
  if { $source == "final" } {
    # The extraction only reaches the timer through a SPEF: read alone, every
    # driver stays unannotated and the view has no wire delay.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/views_$::env(DQ_VIEW).spef
    write_spef $spef
    read_spef $spef
  } else {
    if { $source != "placed" } {
      set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
  }

  # the model carries no source latency of its own
  set_clock_latency -source 0 [all_clocks]
  report_parasitic_annotation

  # write_timing_model adds the driver's delay into each table load to an
  # arrival that already drove the session's load, so the outputs carry none.
  set_load 0 [all_outputs]
  write_timing_model -library_name $::env(DESIGN_NAME)_$::env(DQ_VIEW) \
    -cell_name $::env(DESIGN_NAME) $::env(DQ_VIEW_OUTPUT)

  # check margins for on-chip variation
  source [file join [file dirname [info script]] model_checks.tcl]
  set margins $::env(RESULTS_DIR)/views_${source}_[file rootname [file tail $::env(DQ_VIEW_OUTPUT)]].margins
  dq_check_margins $margins

  set channel [open $::env(DQ_VIEW_OUTPUT)]
  set text [read $channel]
  close $channel
  set tree_path {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\);)}
  if { [regexp -all $tree_path $text] != 2 } {
    utl::error FLW 942 "expected two clock tree paths in $::env(DQ_VIEW_OUTPUT)"
  }

  # On the placed engine the model propagates the clock through the unbuilt
  # tree even when the clock is ideal (0.36 to 1.4 ns). The top is timed with
  # ideal clocks until its own tree is built, so those paths are zeroed.
  if { $source == "placed" } {
    regsub -all $tree_path $text {\10\20\3} text
    set channel [open $::env(DQ_VIEW_OUTPUT) w]
    puts -nonewline $channel $text
    close $channel
  }
  exec python3 [file join [file dirname [info script]] model_margins.py] $::env(DQ_VIEW_OUTPUT) $margins >@ stdout

  # write_timing_model evaluates each output's table at the driver and leaves
  # out the resistance of the net to the port, as on the top's model (Chip
  # integration, Views). Scan chains stitched after placement end in long nets:
  # on R32's engine, scan_out[0] to [2] read 10 to 32 ps early at the top's
  # 10 fF. The extracted nets are known only on the routed engine.
  if { $source == "final" } {
    exec python3 [file join [file dirname [info script]] model_wires.py] $::env(DQ_VIEW_OUTPUT) $spef >@ stdout
  }

  # The mean clock latency from the pin to the final engine's registers, which
  # the top's tree is balanced to (DQ_ENGINE_CLOCK_MEAN). It is timed from the
  # pin with the slew that the top's engine branch gives there (18 ps at SS and
  # 11 ps at FF, run R13), after the model, which keeps the SDC's own slew.
  if { $source == "final" && $::env(DQ_VIEW) in {slow fast} } {
    set_input_transition [dict get {slow 18 fast 11} $::env(DQ_VIEW)] [get_ports clk_core]
    set mean [mean_clock_arrival clk_core]
    if { $mean <= 0 } {
      utl::error FLW 945 "no clock arrival at the engine's registers"
    }
    set channel [open [file rootname $::env(DQ_VIEW_OUTPUT)].mean w]
    puts $channel [format %.1f $mean]
    close $channel
    puts [format "views: mean clock latency to the registers at %s, %.1f ps" $::env(DQ_VIEW) $mean]
  }
}
