# ============================================================================
# ir_sum.tcl
# Tile and top IR drop summed at 1.25 times
# ============================================================================

package require json

set scale     1.25
set limit_pct 3.0

proc fail {text} {
  puts "IR SUM FAIL: $text"
  exit 1
}

foreach name {CHECK_IR_TILE_REPORTS CHECK_IR_TOP_REPORTS} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    fail "$name is not set"
  }
}

# ----------------------------------------------------------------------------
# Drop of each rail in one sign-off report
# ----------------------------------------------------------------------------
# Each rail is an item drop/NET of the ir check, whose text reads
# "0.512 % (at most 0.8), 3.58 mV at INSTANCE (x, y)".
proc rail_drops {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  if {[catch {json::json2dict [read $handle]} report]} {
    close $handle
    fail "cannot parse $file"
  }
  close $handle
  if {![dict exists $report checks ir items]} {
    fail "$file has no ir check"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(\S+)$} $name -> net]} {
      continue
    }
    set text [dict get $item text]
    if {[dict get $item status] ni {pass fail}
        || ![regexp {^(\S+) % \(at most \S+\), (\S+) mV at } $text -> share millivolts]
        || ![string is double -strict $share] || ![string is double -strict $millivolts]} {
      fail "$file: $name was not measured ($text)"
    }
    dict set drops $net [list $share $millivolts]
  }
  if {![dict size $drops]} {
    fail "$file gives no drop for any supply net"
  }
  return $drops
}

# The worst window of each rail over a level's reports.
proc level_drops {files} {
  set worst {}
  foreach file $files {
    dict for {net drop} [rail_drops $file] {
      if {![dict exists $worst $net] || [lindex $drop 0] > [lindex [dict get $worst $net] 0]} {
        dict set worst $net [concat $drop [list $file]]
      }
    }
  }
  return $worst
}

set tile [level_drops $::env(CHECK_IR_TILE_REPORTS)]
set top  [level_drops $::env(CHECK_IR_TOP_REPORTS)]
set rails [lsort -unique [concat [dict keys $tile] [dict keys $top]]]

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------
puts [format "%-6s %12s %12s %12s %12s %8s" rail tile_pct top_pct sum_pct at_1.25x limit]
set misses {}
foreach net $rails {
  if {![dict exists $tile $net] || ![dict exists $top $net]} {
    fail "$net is not reported at both levels"
  }
  set tile_pct [lindex [dict get $tile $net] 0]
  set top_pct  [lindex [dict get $top $net] 0]
  set sum_pct  [expr {$tile_pct + $top_pct}]
  set scaled   [expr {$scale * $sum_pct}]
  puts [format "%-6s %12.3f %12.3f %12.3f %12.3f %7.1f%%" $net $tile_pct $top_pct $sum_pct $scaled $limit_pct]
  if {$scaled > $limit_pct} {
    lappend misses [format "%s %.3f%%" $net $scaled]
  }
}

# ----------------------------------------------------------------------------
# Switch core of the tile
# ----------------------------------------------------------------------------
# The core is the middle third of the tile's width, where the grid has M5
# straps at half pitch, and the height of the express band above it.
if {[info exists ::env(CHECK_IR_TILE_ODB)] && $::env(CHECK_IR_TILE_ODB) ne ""} {
  set odb_file $::env(CHECK_IR_TILE_ODB)
} else {
  set odb_file ""
  set newest 0
  foreach stage {6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place 2_floorplan} {
    set file build/tile/results/asap7/tile/base/$stage.odb
    if {[file readable $file] && [file mtime $file] > $newest} {
      set odb_file $file
      set newest [file mtime $file]
    }
  }
}
if {$odb_file eq "" || ![file readable $odb_file]} {
  fail "no tile database for the switch core ($odb_file)"
}
read_db $odb_file
set block [ord::get_db_block]
set core  [$block getCoreArea]
set low   [odb::dbIntProperty_find $block express_band_low]
set high  [odb::dbIntProperty_find $block express_band_high]
if {$low eq "NULL" || $high eq "NULL"} {
  fail "$odb_file has no express band bounds"
}
set core_left  [expr {[ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$core dx]] / 3.0}]
set core_right [expr {[ord::dbu_to_microns [$core xMin]] + 2.0 * [ord::dbu_to_microns [$core dx]] / 3.0}]
set core_low   [ord::dbu_to_microns [$low getValue]]
set core_high  [ord::dbu_to_microns [$high getValue]]

if {![dict exists $tile VDD]} {
  fail "the tile reports no VDD drop"
}
lassign [dict get $tile VDD] share millivolts report_file
if {$share <= 0} {
  fail "the tile's VDD drop is not positive ($share %)"
}
set supply [expr {$millivolts / 1000.0 / ($share / 100.0)}]
set voltage_file [file join [file dirname $report_file] ir VDD.voltage.csv]
if {![file readable $voltage_file]} {
  fail "cannot read $voltage_file"
}

set handle [open $voltage_file]
set header [split [string trim [gets $handle]] ,]
foreach column {Instance {X location} {Y location} Voltage} {
  set index [lsearch -exact [lmap field $header {string trim $field}] $column]
  if {$index < 0} {
    fail "$voltage_file has no column '$column'"
  }
  dict set columns $column $index
}
set inside 0
set worst_drop 0.0
set worst_place ""
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  set instance [string trim [lindex $fields [dict get $columns Instance]]]
  set x [lindex $fields [dict get $columns {X location}]]
  set y [lindex $fields [dict get $columns {Y location}]]
  set volts [lindex $fields [dict get $columns Voltage]]
  if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
    fail "unreadable line in $voltage_file: $line"
  }
  if {$instance eq "" || $x < $core_left || $x > $core_right || $y < $core_low || $y > $core_high} {
    continue
  }
  incr inside
  set drop [expr {$supply - $volts}]
  if {$drop > $worst_drop || $worst_place eq ""} {
    set worst_drop $drop
    set worst_place "$instance ($x, $y)"
  }
}
close $handle
if {$inside == 0} {
  fail "no cell of $voltage_file lies in the switch core"
}

set core_pct [expr {100.0 * $worst_drop / $supply}]
puts [format "Switch core x %.2f to %.2f um, y %.2f to %.2f um, %d cell pins, supply %.3f V" \
  $core_left $core_right $core_low $core_high $inside $supply]
puts [format "Switch core VDD drop %.3f%% (%.2f mV), %.3f%% at 1.25x, worst at %s" \
  $core_pct [expr {1000.0 * $worst_drop}] [expr {$scale * $core_pct}] $worst_place]

if {[llength $misses]} {
  fail "over [format %.1f $limit_pct]% at 1.25 times: [join $misses {, }]"
}
puts "IR SUM PASS: every rail within [format %.1f $limit_pct]% at 1.25 times, tile and top summed"
