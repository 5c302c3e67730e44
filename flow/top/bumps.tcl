# ============================================================================
# bumps.tcl
# Bump sites and the M9 feed points under them
# ============================================================================

# VDD and VSS bumps share one 50 um grid, alternating along every row and
# column, in two rows centred on the die. A bump feeds the straps of its own
# rail that lie under its 16 um pad, so each such strap is one source point.
set block [ord::get_db_block]
set die   [$block getDieArea]

set bump_pitch [ord::microns_to_dbu 50.0]
set bump_half  [ord::microns_to_dbu 8.0]
set die_width  [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set columns    [expr {int($die_width / $bump_pitch)}]
set rows       2
set first_x    [expr {[$die xMin] + ($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y    [expr {[$die yMin] + ($die_height - ($rows - 1) * $bump_pitch) / 2}]

# straps of each rail on M9, as {xMin xMax}
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set sources_file $::env(REPORTS_DIR)/bump_sources.toml
set sources [open $sources_file w]
set bump_count 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set points {}
    foreach strap $straps($net_name) {
      lassign $strap low high
      set centre [expr {($low + $high) / 2}]
      if {abs($centre - $x) <= $bump_half} {
        lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $centre] [ord::dbu_to_microns $y]]
      }
    }
    if {[llength $points] == 0} {
      utl::error FLW 920 "bump $net_name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] has no M9 strap under it"
    }
    lappend feed($net_name) {*}$points
    incr bump_count
  }
}
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \[\n  [join $feed($net_name) ",\n  "]\n\]"
}
close $sources
utl::info FLW 921 "$bump_count bumps, [llength $feed(VDD)] VDD and [llength $feed(VSS)] VSS feed points in $sources_file"
