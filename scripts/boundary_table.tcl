# ============================================================================
# boundary_table.tcl
# Flat against view slack of the tile-boundary classes
# ============================================================================

# Arguments: the session folder, the modes and the corners. The view side
# may read at most 2 ps more slack than flat on a class and at most 10 ps
# less.
set optimistic_bound  2.0
set pessimistic_bound -10.0
set residual_bound    0.1

proc fail {text} {
  puts "BOUNDARY CHECK FAIL: $text"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: boundary_table.tcl FOLDER MODES CORNERS"
}
lassign $argv folder modes corners

set launch_parts  {launch_clock launch_tile input_budget top_data}
set capture_parts {capture_tile capture_clock crpr library uncertainty output_budget}
set labels {
  launch_clock  "launch clock"
  launch_tile   "launching tile"
  input_budget  "input delay"
  top_data      "top data path"
  capture_tile  "capturing tile"
  capture_clock "capture clock"
  crpr          "CRPR"
  library       "library check"
  uncertainty   "uncertainty"
  output_budget "output delay"
}

# ----------------------------------------------------------------------------
# Session tables
# ----------------------------------------------------------------------------
proc read_session {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines end] ne "end"} {
    fail "$file is incomplete"
  }
  set found [dict create classes {} order {} references {}]
  foreach line $lines {
    set fields [split $line \t]
    set rest [lrange $fields 1 end]
    switch [lindex $fields 0] {
      session - end {}
      reference {
        dict lappend found references $rest
      }
      class {
        lassign $rest check class slack needed start end
        dict set found classes [list $check $class] [list $slack $needed $start $end]
        dict lappend found order [list $check $class]
      }
      pair {
        lassign $rest check class start launch_tile exit_pin end_pin end_mark
        dict set found pairs [list $check $class] [list $start $exit_pin $end_pin $end_mark]
      }
      parts {
        set parts {}
        foreach field [lrange $rest 2 end] {
          lassign [split $field =] key value
          if {![string is double -strict $value]} {
            fail "$file: unparsed field '$field'"
          }
          dict set parts $key $value
        }
        dict set found parts [lrange $rest 0 1] $parts
      }
      nopair {
        dict set found parts [lrange $rest 0 1] none
      }
      default {
        fail "$file: unparsed line '$line'"
      }
    }
  }
  return $found
}

# Signed, without a negative zero
proc signed {value {digits 2}} {
  set text [format %+.${digits}f $value]
  if {[regexp {^-0\.0+$} $text]} {
    set text [string replace $text 0 0 +]
  }
  return $text
}

# ----------------------------------------------------------------------------
# Rows and splits
# ----------------------------------------------------------------------------
set rows {}
set splits {}
set misses {}
set reference_lines {}
set timed {}
foreach mode $modes {
  foreach corner $corners {
    set flat [read_session $folder/flat_${mode}_$corner.tsv]
    set view [read_session $folder/view_${mode}_$corner.tsv]
    if {[dict get $flat order] ne [dict get $view order]} {
      fail "$mode $corner: the two sides time different classes"
    }
    foreach side {flat view} {
      foreach reference [lsort -index 0 [dict get [set $side] references]] {
        lassign $reference clock pin mean count
        lappend reference_lines [format "  %-5s %-2s %-4s %-4s %5s registers, mean %7s ps, nearest %s" \
          $mode $corner $side $clock $count $mean $pin]
      }
    }

    foreach key [dict get $flat order] {
      lassign $key check class
      lassign [dict get $flat classes $key] flat_slack needed flat_start flat_end
      lassign [dict get $view classes $key] view_slack - view_start view_end
      set name "$mode $corner $check $class"
      set problems {}
      set difference ""
      if {$flat_slack eq "none" && $view_slack eq "none"} {
        if {$needed} {
          lappend misses "boundary miss: $name: no path on either side"
          lappend failed $name
        }
        lappend rows [list $mode $corner $check $class - - - [expr {$needed ? "fail" : "no path"}] "" ""]
        continue
      }
      dict set timed $mode $corner $check 1
      if {$flat_slack eq "none" || $view_slack eq "none"} {
        lappend problems "paths on the [expr {$flat_slack eq "none" ? "view" : "flat"}] side only"
      } else {
        set difference [expr {$view_slack - $flat_slack}]
        if {$difference > $optimistic_bound} {
          lappend problems "view - flat [signed $difference] ps above [signed $optimistic_bound] ps"
        } elseif {$difference < $pessimistic_bound} {
          lappend problems "view - flat [signed $difference] ps below [signed $pessimistic_bound] ps"
        }
      }

      # Split of the worst flat path against the same pair on the views
      if {$flat_slack ne "none"} {
        set flat_parts [dict get $flat parts $key]
        set view_parts [expr {[dict exists $view parts $key] ? [dict get $view parts $key] : "none"}]
        lassign [dict get $flat pairs $key] pair_start exit_pin pair_end end_mark
        set lines {}
        lappend lines "$name"
        lappend lines "    flat path   $flat_start -> $flat_end"
        lappend lines "    view pair   [expr {$exit_pin ne "" ? "$exit_pin" : $pair_start}] -> $pair_end ($end_mark)"
        if {$view_parts eq "none"} {
          lappend problems "the worst flat path has no pair on the views"
          lappend lines "    no path on the views between these points"
        } else {
          set sign [expr {$check eq "hold" ? 1.0 : -1.0}]
          lappend lines [format "    %-16s %10s %10s %14s" part "flat ps" "view ps" "slack change"]
          set sum 0.0
          foreach part [concat $launch_parts $capture_parts] {
            set effect [expr {$part in $launch_parts ? $sign : -$sign}]
            set change [expr {$effect * ([dict get $view_parts $part] - [dict get $flat_parts $part])}]
            set sum [expr {$sum + $change}]
            lappend lines [format "    %-16s %10.3f %10.3f %14s" [dict get $labels $part] \
              [dict get $flat_parts $part] [dict get $view_parts $part] [signed $change 3]]
          }
          set pair_difference [expr {[dict get $view_parts slack] - [dict get $flat_parts slack]}]
          set residual [expr {$pair_difference - $sum}]
          lappend lines [format "    %-16s %10.3f %10.3f %14s" slack [dict get $flat_parts slack] \
            [dict get $view_parts slack] [signed $pair_difference 3]]
          lappend lines [format "    %-16s %10s %10s %14s" "sum of changes" "" "" [signed $sum 3]]
          lappend lines [format "    %-16s %10s %10s %14s" residual "" "" [signed $residual 3]]
          foreach side {flat view} {
            set own [dict get [set ${side}_parts] residual]
            if {abs($own) >= $residual_bound} {
              lappend problems "the $side parts differ from its slack by [format %.3f $own] ps"
            }
          }
          if {abs($residual) >= $residual_bound} {
            lappend problems "the split leaves [format %.3f $residual] ps"
          }
        }
        lappend splits [join $lines \n]
      }

      set verdict [expr {[llength $problems] ? "fail" : "pass"}]
      lappend rows [list $mode $corner $check $class $flat_slack $view_slack $difference $verdict $view_start $view_end]
      foreach problem $problems {
        lappend misses "boundary miss: $name: $problem"
      }
      if {[llength $problems]} {
        lappend failed $name
      }
    }
  }
}

# A mode and corner in which no class has a path has timed nothing.
foreach mode $modes {
  foreach corner $corners {
    foreach check [expr {$corner eq "SS" ? {setup hold} : {hold}}] {
      if {![dict exists $timed $mode $corner $check]} {
        fail "$mode $corner $check: no class has a path"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Table file
# ----------------------------------------------------------------------------
proc cell {value} {
  if {[string is double -strict $value]} {
    return [signed $value]
  }
  return $value
}
set summary {}
lappend summary [format "%-5s %-6s %-5s %-30s %9s %9s %11s  %s" mode corner check class flat view "view - flat" result]
foreach row $rows {
  lassign $row mode corner check class flat_slack view_slack difference verdict
  lappend summary [format "%-5s %-6s %-5s %-30s %9s %9s %11s  %s" $mode $corner $check $class \
    [cell $flat_slack] [cell $view_slack] [cell $difference] $verdict]
}

set table [open $folder/boundary.txt w]
puts $table "Tile-boundary classes, flat timing against the top on the tile views"
puts $table "  folder     $folder"
puts $table "  bound      view - flat from [signed $pessimistic_bound] to [signed $optimistic_bound] ps"
puts $table ""
puts $table "Reference registers of the port budgets"
puts $table [join $reference_lines \n]
puts $table ""
puts $table "Worst slack of each class, ps"
puts $table [join [lmap line $summary { string cat "  " $line }] \n]
puts $table ""
puts $table "Worst view path of each class"
foreach row $rows {
  lassign $row mode corner check class flat_slack view_slack difference verdict view_start view_end
  if {$view_start ne ""} {
    puts $table "  $mode $corner $check $class: $view_start -> $view_end"
  }
}
puts $table ""
puts $table "Worst flat path of each class against the same pair on the views"
puts $table "  The launch clock ends at the launching top register's clock pin or at the last top cell"
puts $table "  before the launching tile; a wire into a tile pin counts with the tile. The capturing"
puts $table "  tile's part is its setup or hold requirement against the clock at its boundary: the"
puts $table "  view's check at the pin, or the flat data and clock paths inside it with the register's"
puts $table "  own check. A slack change is what the view side gains over flat through that part."
foreach split $splits {
  puts $table ""
  puts $table "  $split"
}
puts $table ""
puts $table [join $misses \n]
close $table

puts [join $summary \n]
foreach miss $misses {
  puts $miss
}
if {[info exists failed]} {
  puts "BOUNDARY CHECK FAIL: [llength $failed] classes out of bound"
  exit 1
}
puts "BOUNDARY CHECK PASS: [llength $rows] classes within the bound"
