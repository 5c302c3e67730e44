# ============================================================================
# post_cts.tcl
# Top constraints on the built trees, then setup and hold repair
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which the
# SDC measures only once the trees are built.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival at the tiles' clock pins against the top's own registers
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == xbar_tile" *] -filter "name == clk"]
foreach corner {slow fast} {
  foreach pin $tile_pins {
    puts [format "%-6s %-28s %7.1f ps" $corner [get_full_name $pin] \
      [expr {[get_property $pin arrival_max_rise] * 1.0}]]
  }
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
