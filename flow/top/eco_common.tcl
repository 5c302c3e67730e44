# ============================================================================
# eco_common.tcl
# Procedures that the top's ECO repair (eco.tcl) and route (eco_route.tcl)
# share
# ============================================================================

# Worst setup and hold slack and their totals at each corner, in ps, and
# the counts of slew and capacitance violations.
proc report_state {title} {
  puts "$title"
  foreach corner {slow fast} {
    puts [format "  %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  tns %8.1f ps" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
  }
  puts [format "  slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Destroys the wires of the given nets; returns how many had wires.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Every net of the block that is not a supply.
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}
