# ECO on the routed database: threshold-voltage swaps for the last slack misses
#
# A cell and its twins in the other threshold flavours share one footprint and
# one set of pin shapes, so a swap needs no new routing. Setup misses get faster
# twins from repair_timing, hold misses a slower twin on a path cell that has
# setup slack to give. The database is read fresh with the ECO stage's SPEF,
# and never extracted here, because extraction rewrites the routed wires.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(DQ_ECO_OUTPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(DQ_SDC_FILE)
source $::env(SET_RC_TCL)
read_spef $::env(RESULTS_DIR)/eco.spef
set_dont_use $::env(DONT_USE_CELLS)

puts "eco timing: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The router's database callbacks fire on every swap, so its state must exist.
global_route -start_incremental

# setup
repair_timing -setup -sequence vt_swap -setup_margin 2 -verbose

# hold, one slower twin a round
# Flops are left alone: a flop swapped to its RVT twin read 1.3 ns of setup
# loss here, which no VT step can explain.
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
proc dq_slower_master {master} {
  set name [$master getName]
  foreach {from to} $::slower {
    if { [string match "*$from" $name] } {
      set twin [$::db findMaster "[string range $name 0 end-[string length $from]]$to"]
      if { $twin ne "NULL" && [$twin getWidth] == [$master getWidth] } {
        return $twin
      }
    }
  }
  return ""
}

set swaps 0
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    break
  }
  set before $swaps
  foreach end $ends {
    set best ""
    set best_slack 10.0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst eq "NULL" || [[$inst getMaster] isSequential] || [dq_slower_master [$inst getMaster]] eq "" } {
        continue
      }
      set setup_slack [get_property $pin slack_max]
      if { $setup_slack ne "" && $setup_slack > $best_slack } {
        set best_slack $setup_slack
        set best $inst
      }
    }
    if { $best eq "" } {
      puts "eco timing: no cell to slow on the path to [get_full_name [get_property $end endpoint]]"
    } else {
      set twin [dq_slower_master [$best getMaster]]
      puts "eco timing: [$best getName] [[$best getMaster] getName] to [$twin getName]"
      set master [$best getMaster]
      $best swapMaster $twin
      if { [worst_slack -max] < 0 } {
        puts "eco timing: [$best getName] back to [$master getName], setup would miss"
        $best swapMaster $master
        continue
      }
      incr swaps
      # the other path ends are stale after a swap
      break
    }
  }
  if { $swaps == $before } {
    break
  }
}
puts "eco timing: $swaps hold swaps"

puts "eco timing: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(DQ_ECO_OUTPUT)
