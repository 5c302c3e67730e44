# ============================================================================
# post_cts.tcl
# Clock balance, top constraints on the built trees, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The clocks from the placement constraints are propagated and evened out
# first, so that the port delays below count from the balanced tree.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_leaves.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] balance_clocks.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which the
# SDC measures only once the trees are built.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach clock {clk aclk} {
  puts [format "mean %s arrival at SS %.1f ps" $clock [mean_clock_arrival $clock slow]]
}
source [file join [file dirname [info script]] .. common repair.tcl]
