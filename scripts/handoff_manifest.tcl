# ============================================================================
# handoff_manifest.tcl
# Manifest of the hand-off views
# ============================================================================

# Run as: tclsh scripts/handoff_manifest.tcl FOLDER COMMIT RUNS OUTPUT ?JUDGED ...?
# RUNS is the folder of the sign-off runs. A view counts as judged by a run
# when that run read a file of the same content, or wrote the same netlist
# from the database it judged. Each JUDGED file is written by one of the
# project's view checks when it passes, a line 'SHA256 CHECK' for each file
# it held, and names that check as a judge of the same content.
package require json

proc fail {text} {
  puts "HANDOFF MANIFEST FAIL: $text"
  exit 1
}

set judged_files [lassign $argv folder commit runs output]
if {$output eq ""} {
  fail "usage: tclsh scripts/handoff_manifest.tcl FOLDER COMMIT RUNS OUTPUT ?JUDGED ...?"
}

proc sha256 {file} {
  return [lindex [exec sha256sum $file] 0]
}

# ----------------------------------------------------------------------------
# What the sign-off runs read and wrote
# ----------------------------------------------------------------------------
set judged {}
foreach run {tile top} {
  set file [file join $runs $run report.json]
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  set report [json::json2dict [read $handle]]
  close $handle
  dict for {path hash} [dict get $report inputs] {
    dict lappend judged $hash $run
  }
  set netlist [file join $runs $run layout final.v]
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  dict lappend judged [sha256 $netlist] $run
}

foreach file $judged_files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^([0-9a-f]{64}) (\S+)$} $line -> hash check]} {
      fail "$file: cannot read '$line'"
    }
    dict lappend judged $hash $check
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set expected {
  xbar_tile.gds xbar_tile.lef xbar_tile_ss.lib xbar_tile_tt.lib xbar_tile_ff.lib xbar_tile.v
  xbar_tile.spef xbar_tile_func.sdc xbar_tile_shift.sdc
  xbar_top.gds xbar_top.lef xbar_top_ss.lib xbar_top_tt.lib xbar_top_ff.lib xbar_top.v
  xbar_top.spef xbar_top_func.sdc xbar_top_shift.sdc
}
set rows {}
foreach name $expected {
  set file [file join $folder $name]
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
  set hash [sha256 $file]
  set readers [expr {[dict exists $judged $hash] ? [join [lsort -unique [dict get $judged $hash]] ,] : "-"}]
  lappend rows [list $name [file size $file] $hash $commit $readers]
}
foreach file [glob -nocomplain -directory $folder -tails *] {
  if {$file ni $expected && $file ne [file tail $output]} {
    fail "$folder holds $file, which the manifest does not list"
  }
}

set handle [open $output w]
puts $handle "# Hand-off views of Rumonge-XBAR, written by scripts/handoff_manifest.tcl (make handoff)."
puts $handle "# Commit is the commit whose checkout built the view. Judged names the sign-off run that read"
puts $handle "# the same file, or wrote the same netlist from the database it judged, and the project's view"
puts $handle "# check (check-views, check-lef) that passed on the same file; '-' for none."
puts $handle [format "%-22s %12s  %-64s  %-9s %s" file bytes sha256 commit judged]
foreach row $rows {
  puts $handle [format "%-22s %12d  %-64s  %-9s %s" {*}$row]
}
close $handle
puts "HANDOFF MANIFEST PASS: [llength $rows] views in $output"
