# ============================================================================
# post_cts.tcl
# Constraints on the built tree, then setup and hold repair
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which the
# SDC measures only once the tree is built.
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -digits 1
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Nearly every scan input needs hold delay, since the chains run straight
# from QN to SI across gated and free branches of the tree. With BUFx2 alone
# that took more than the resizer's default buffer budget, so the HB delay
# cells, which the platform's *xp* pattern bars, are freed for this repair.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
