# The ECO routes: the tree's non-default rule off while the router runs
#
# The detailed router keeps every net that still has its wires and routes only
# the others in its first three passes, and it stops after the first pass that
# leaves no violation. The tree's nets carry a non-default rule of double
# spacing, which the router checks again on the wires that it reads back from
# the database: it then reports spacing violations from their pins to the
# rails and to neighbours that its own first route allowed (635 in the first
# pass on R32's routed engine with no edit at all). Only its later passes,
# which rip up around each violation, mended them, each a pass over the whole
# block (40 to 45 minutes an ECO route, R29, R31). With the rule taken off every
# net that is not routed again, the first pass left none (R32). The rule goes
# back on once the router has run.
proc dq_eco_rules_off { block touched } {
  set keep [dict create]
  foreach net $touched {
    dict set keep [$net getId] 1
  }
  set cleared {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" && ![dict exists $keep [$net getId]] } {
      lappend cleared [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  return $cleared
}

proc dq_eco_rules_on { cleared } {
  foreach entry $cleared {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
}
