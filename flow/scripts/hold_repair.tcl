# Hold repair with the clock paths underated (HOLD_CLOCK_UNDERATED=1)
#
# The repair times hold without clock reconvergence pessimism removal, so the 5% derates on
# the tree that launch and capture share read as skew: at FF about 25 ps on every register
# pair, which padded 12,700 endpoints of the top that sign-off meets. Hold is repaired with
# the clock paths' derates at 1 and an aim that covers their unshared part, and the
# constraints are then read again, which restores them.
proc repair_hold_underated {sdc hold_margin} {
  foreach side {-early -late} {
    set_timing_derate -clock $side -cell_delay 1.0
    set_timing_derate -clock $side -net_delay 1.0
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
}

proc hold_underated {} {
  expr {[info exists ::env(HOLD_CLOCK_UNDERATED)] && $::env(HOLD_CLOCK_UNDERATED) eq "1"}
}
