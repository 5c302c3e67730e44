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
report_clock_skew -setup -digits 1
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The HB delay cells, which the platform's *xp* pattern bars, are freed for
# the hold repair of the scan paths from QN to SI.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
