# ============================================================================
# report_place.tcl
# Placed tile timing, area, units and picture
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
puts $out [format "%-28s %10.1f ps" "worst setup slack (slow)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%-28s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "%-28s %10d" "failing endpoints" [sta::endpoint_violation_count max]]

report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/3_place_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 6 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 > $::env(REPORTS_DIR)/3_place_paths.txt

# ----------------------------------------------------------------------------
# Area and threshold mix
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set counts {}
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }

  # Unit by the first level of the instance path
  set path [split [string map {\\ ""} [$inst getName]] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(tile)"}]
  dict incr counts $unit
}
set total [llength [$block getInsts]]
puts $out [format "%-28s %10.1f um2" "core area" $core_area]
puts $out [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $out [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $cell_area / $core_area}]]
puts $out [format "%-28s %10d" "instances" $total]
dict for {flavour count} $flavours {
  puts $out [format "%-28s %10d %5.1f %%" "threshold $flavour" $count [expr {100.0 * $count / $total}]]
}
puts $out ""
foreach unit [lsort [dict keys $counts]] {
  puts $out [format "%-40s %8d" $unit [dict get $counts $unit]]
}
close $out

# ----------------------------------------------------------------------------
# Cells by unit for the picture
# ----------------------------------------------------------------------------
set units {
  {^g_inject\[0\]}   "inject 0"
  {^g_inject\[1\]}   "inject 1"
  {^u_west_buffer}   "west buffer"
  {^u_east_buffer}   "east buffer"
  {^u_switch}        "switch"
  {^u_mask_chain}    "mask chain"
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
set die [$block getDieArea]
set out [open $::env(REPORTS_DIR)/3_place_cells.txt w]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "band [um [$die xMin]] [um [[odb::dbIntProperty_find $block express_band_low] getValue]] [um [$die xMax]] [um [[odb::dbIntProperty_find $block express_band_high] getValue]]"
foreach inst [$block getInsts] {
  set unit other
  foreach {pattern name} $units {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      set unit $name
      break
    }
  }
  set box [$inst getBBox]
  puts $out "$unit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set grow [ord::microns_to_dbu 0.15]
      puts $out "pin [um [expr {[$box xMin] - $grow}]] [um [expr {[$box yMin] - $grow}]] [um [expr {[$box xMax] + $grow}]] [um [expr {[$box yMax] + $grow}]]"
    }
  }
}
close $out
