# ============================================================================
# report_place.tcl
# Placed top timing, area and cells by unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ----------------------------------------------------------------------------
# Units by instance path
# ----------------------------------------------------------------------------
set units {
  {^g_tile\[}                                         "tile"
  {^(u_west_end|u_load_engine|u_axi_regs|u_west_reset)} "west end"
  {^(u_east_end|u_east_reset)}                        "east end"
  {^(u_express_|u_middle_reset|express_)}             "express"
}

proc unit_of {name} {
  foreach {pattern unit} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return "other"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set out [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $out [format "%-28s %10.1f ps" "worst setup slack (slow)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%-28s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "%-28s %10.1f ps" "worst hold slack (slow)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set die [$block getDieArea]
puts $out [format "%-28s %10.3f x %.3f um" "die" [um [$die dx]] [um [$die dy]]]

set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set unit [unit_of $name]
  set box [$inst getBBox]
  dict incr counts $unit
  dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] : 0.0}]
  dict set areas $unit [expr {[dict get $areas $unit] + [um [$box getDX]] * [um [$box getDY]]}]
}
foreach unit [lsort [dict keys $counts]] {
  puts $out [format "%-28s %10d cells %10.1f um2" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $out

report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/3_place_endpoints.txt

# ----------------------------------------------------------------------------
# Boxes for the picture
# ----------------------------------------------------------------------------
set out [open $::env(REPORTS_DIR)/3_place_cells.txt w]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  set unit [expr {[[$inst getMaster] isBlock] ? "tile" : [unit_of $name]}]
  if {$unit eq "tile" && ![[$inst getMaster] isBlock]} {
    continue
  }
  puts $out "$unit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out
