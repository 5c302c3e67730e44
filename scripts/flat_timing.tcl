# ============================================================================
# flat_timing.tcl
# Tile and top timed flat in OpenSTA
# ============================================================================

# Reads both levels' final netlists and extracted parasitics as the sign-off
# runs wrote them, with the tile's SPEF once for each copy, at one corner and
# in one mode, and judges every path. The port budgets count from the mean
# clock arrival of the top's own registers, as in the top's sign-off, where
# the tiles are macros. In the flat netlist at_mean_arrival would take in the
# tiles' registers as well, so the constraints are read from a copy in which
# it gives way to own_mean_arrival of flat_load.tcl.

proc fail {text} {
  puts "FLAT TIMING FAIL: $text"
  exit 1
}

source scripts/flat_load.tcl

# A script named by CHECK_FLAT_EDIT alters the constraints before timing.
if {[info exists ::env(CHECK_FLAT_EDIT)] && $::env(CHECK_FLAT_EDIT) ne ""} {
  if {[catch {source $::env(CHECK_FLAT_EDIT)} message]} {
    fail "$::env(CHECK_FLAT_EDIT): $message"
  }
}

# ----------------------------------------------------------------------------
# Slack by class of path
# ----------------------------------------------------------------------------
set registers [all_registers]
set inputs    [all_inputs -no_clocks]
set outputs   [all_outputs]
set classes [list \
  "register to register" [list -from $registers -to $registers] 1 \
  "input to register"    [list -from $inputs -to $registers] 1 \
  "register to output"   [list -from $registers -to $outputs] 1 \
  "input to output"      [list -from $inputs -to $outputs] 0 \
  "every path"           {} 1]

set report [open $out/flat_${mode}_${corner}.txt w]
set lines {}
dict for {clock figures} $references {
  lassign $figures count mean pin arrival every every_mean
  lappend lines [format "%-6s %-6s %-5s %5d own registers, mean %6.1f ps; nearest %s at %6.1f ps; %d in all, mean %6.1f ps" \
    $mode $corner $clock $count $mean $pin $arrival $every $every_mean]
}
set misses {}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach {class arguments needed} $classes {
    set slack ""
    foreach path [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack eq ""} {
      lappend lines [format "%-6s %-6s %-5s %-20s %10s" $mode $corner $check $class "no path"]
      if {$needed} {
        lappend misses "$check $class has no path"
      }
      continue
    }
    lappend lines [format "%-6s %-6s %-5s %-20s %+10.1f ps" $mode $corner $check $class $slack]
    if {$slack < 0} {
      lappend misses [format "%s %s %+.1f ps" $check $class $slack]
    }
  }
}
puts $report [join $lines \n]
puts $report ""
close $report
puts [join $lines \n]

foreach side {max min} {
  foreach {class arguments needed} $classes {
    if {$class eq "every path"} continue
    report_checks {*}$arguments -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -digits 1 >> $out/flat_${mode}_${corner}.txt
  }
}

if {[llength $misses]} {
  fail "$mode at $corner: [join $misses {, }]"
}
puts "FLAT TIMING PASS: $mode at $corner"
