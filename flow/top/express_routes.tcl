# ============================================================================
# express_routes.tcl
# Express spans laid on M6 in the band
# ============================================================================

# The global router takes M6 for a transition layer (its via is nearly a
# track wide) and halves its capacity wherever an obstruction lies, which
# over the tiles leaves it 4 of the 8 or 9 M6 tracks in each routing cell of
# the band. The band then holds about 130 of the 260 spans of each half, and
# the router sends the rest round through the margins on M2 and M4. Each
# span that crosses a tile is therefore given its route here: a via stack at
# each pin, M5 within the channel or end unit to its row, and one M6 run
# along the row. Rows are shared out so that no row carries more spans over
# a tile than it has free M6 tracks. The routes replace the router's in its
# own segment list, so that parasitics, guides and incremental routing all
# see them.
source [file join [file dirname [info script]] place_common.tcl]

proc express_band_routes {} {
  set block [ord::get_db_block]
  set tiles [tile_row]

  # The router's own segments, by net. Its via stacks from M1 mark where it
  # takes each pin, which the replacement must cover, and the smallest step
  # between segment ends is the routing cell.
  set file [file join $::env(RESULTS_DIR) 5_1_grt_segments.txt]
  write_global_route_segments $file
  set in [open $file]
  set text [read $in]
  close $in
  set order {}
  set segments_of {}
  set name ""
  set cell 0
  foreach line [split $text \n] {
    if {$line in {"" "(" ")"}} {
      continue
    }
    set fields [split [string trim $line] " "]
    if {[llength $fields] == 1} {
      set name $line
      lappend order $name
      dict set segments_of $name {}
      continue
    }
    dict lappend segments_of $name $fields
    lassign $fields x1 y1 l1 x2 y2 l2
    foreach step [list [expr {abs($x2 - $x1)}] [expr {abs($y2 - $y1)}]] {
      if {$step > 0 && ($cell == 0 || $step < $cell)} {
        set cell $step
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Free M6 tracks of each row in the band
  # ----------------------------------------------------------------------------
  set capacity {}
  foreach y [band_tracks [lindex $tiles 0 1]] {
    dict incr capacity [expr {$y / $cell}]
  }
  set rows [lsort -integer [dict keys $capacity]]

  # ----------------------------------------------------------------------------
  # Spans and their pins
  # ----------------------------------------------------------------------------
  set spans {}
  foreach inst [$block getInsts] {
    if {[string match *express_repeater* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set spans [$net getName] $net
        }
      }
    }
  }

  set first_tile [[lindex $tiles 0 1] getBBox]
  set last_tile  [[lindex $tiles end 1] getBBox]
  set west_column [expr {[$first_tile xMin] / $cell - 1}]
  set east_column [expr {([$last_tile xMax] + $cell - 1) / $cell}]
  set west_edge [expr {$west_column * $cell + $cell / 2}]
  set east_edge [expr {$east_column * $cell + $cell / 2}]

  set routes {}
  set usage {}
  set skipped {}
  set laid 0
  foreach name [lsort [dict keys $spans]] {
    set net [dict get $spans $name]
    if {![dict exists $segments_of $name]} {
      continue
    }

    # where each pin stands: in an end unit, in a channel, or over a tile
    # A repeater inside an end unit's edge stands as one in a channel.
    set side ""
    set over_tile 0
    set driver ""
    set repeater_row ""
    set cells {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set repeater [string match *express_repeater* [[$iterm getInst] getName]]
      if {$repeater} {
        set repeater_row [expr {$y / $cell}]
      }
      if {$x < [$first_tile xMin] && !$repeater} {
        set side west
      } elseif {$x > [$last_tile xMax] && !$repeater} {
        set side east
      } else {
        foreach pair $tiles {
          set tile_box [[lindex $pair 1] getBBox]
          if {$x > [$tile_box xMin] && $x < [$tile_box xMax]} {
            set over_tile 1
          }
        }
        dict set cells "[expr {$x / $cell}] [expr {$y / $cell}]" 1
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      }
    }
    if {$over_tile} {
      dict incr skipped "a pin over a tile"
      continue
    }

    # The leaves of the router's tree mark where it takes each pin and on
    # which layer. A pin that a wire passes over without ending is taken at
    # the routing cell of its shape as well, on M1. In an end unit the
    # router's own tree is kept up to the unit's edge.
    set kept {}
    set loose {}
    set degree {}
    foreach fields [dict get $segments_of $name] {
      lassign $fields x1 y1 l1 x2 y2 l2
      set low_x [expr {min($x1, $x2)}]
      set high_x [expr {max($x1, $x2)}]
      if {($side eq "west" && $high_x <= $west_edge) || ($side eq "east" && $low_x >= $east_edge)} {
        lappend kept [join $fields " "]
        continue
      }
      if {$side eq "west" && $low_x <= $west_edge} {
        if {$low_x < $west_edge} {
          lappend kept "$low_x $y1 $l1 $west_edge $y1 $l1"
        }
        lappend loose [list $west_edge $y1 [string range $l1 1 end]]
        continue
      }
      if {$side eq "east" && $high_x >= $east_edge} {
        if {$high_x > $east_edge} {
          lappend kept "$east_edge $y1 $l1 $high_x $y1 $l1"
        }
        lappend loose [list $east_edge $y1 [string range $l1 1 end]]
        continue
      }
      dict incr degree "$x1 $y1 $l1"
      dict incr degree "$x2 $y2 $l2"
    }
    set pins {}
    dict for {node count} $degree {
      lassign $node x y layer
      set position "[expr {$x / $cell}] [expr {$y / $cell}]"
      set level [string range $layer 1 end]
      if {$count == 1 && (![dict exists $pins $position] || [dict get $pins $position] > $level)} {
        dict set pins $position $level
      }
    }
    foreach position [dict keys $cells] {
      dict set pins $position 1
    }
    set pins [lmap {position level} $pins {list {*}$position $level}]
    if {[llength $pins] == 0 || ($side ne "" && [llength $loose] == 0) || ($side eq "" && [llength $pins] < 2)} {
      dict incr skipped "pins not found in the router's segments"
      continue
    }

    # the tiles crossed, between the end unit's edge and the channel pins
    set columns [lmap pin $pins {lindex $pin 0}]
    if {$side eq "west"} {
      lappend columns $west_column
    } elseif {$side eq "east"} {
      lappend columns $east_column
    }
    set columns [lsort -integer $columns]
    set first [lindex $columns 0]
    set last  [lindex $columns end]
    set crossed {}
    foreach pair $tiles {
      set tile_box [[lindex $pair 1] getBBox]
      if {[$tile_box xMin] / $cell > $first && [$tile_box xMax] / $cell < $last} {
        lappend crossed [lindex $pair 0]
      }
    }
    if {[llength $crossed] == 0} {
      dict incr skipped "no tile crossed"
      continue
    }

    # the row of a repeater, which stands under its track, else of the
    # driver, or of the channel pin where the driver is in an end unit
    set want [lindex $pins 0 1]
    if {$repeater_row ne ""} {
      set want $repeater_row
    } elseif {$driver ne "" && $side eq ""} {
      set best ""
      foreach pin $pins {
        set distance [expr {abs([lindex $pin 0] * $cell - [lindex $driver 0]) + abs([lindex $pin 1] * $cell - [lindex $driver 1])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set want [lindex $pin 1]
        }
      }
    }

    # the driver's row, or the nearest row in the band with a track to spare
    set row ""
    foreach candidate [lsort -command [list apply {{want a b} {
        expr {abs($a - $want) - abs($b - $want)}}} $want] $rows] {
      set room 1
      foreach index $crossed {
        set used [expr {[dict exists $usage $candidate,$index] ? [dict get $usage $candidate,$index] : 0}]
        if {$used >= [dict get $capacity $candidate]} {
          set room 0
        }
      }
      if {$room} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      dict incr skipped "no M6 row left"
      continue
    }
    foreach index $crossed {
      dict incr usage $row,$index
    }

    # via stacks, M5 to the row, M6 along it
    set segments $kept
    set y_row [expr {$row * $cell + $cell / 2}]
    foreach end $loose {
      lassign $end x y level
      for {set step $level} {$step < 5} {incr step} {
        lappend segments "$x $y M$step $x $y M[expr {$step + 1}]"
      }
      for {set step $level} {$step > 5} {incr step -1} {
        lappend segments "$x $y M$step $x $y M[expr {$step - 1}]"
      }
      if {$y != $y_row} {
        lappend segments "$x $y M5 $x $y_row M5"
      }
      lappend segments "$x $y_row M5 $x $y_row M6"
    }
    foreach pin $pins {
      lassign $pin column pin_row bottom
      set x [expr {$column * $cell + $cell / 2}]
      set y [expr {$pin_row * $cell + $cell / 2}]
      set top [expr {$pin_row == $row ? 6 : 5}]
      for {set level $bottom} {$level < $top} {incr level} {
        lappend segments "$x $y M$level $x $y M[expr {$level + 1}]"
      }
      for {set level $bottom} {$level > $top} {incr level -1} {
        lappend segments "$x $y M$level $x $y M[expr {$level - 1}]"
      }
      if {$pin_row != $row} {
        lappend segments "$x $y M5 $x $y_row M5"
        lappend segments "$x $y_row M5 $x $y_row M6"
      }
    }
    lappend segments "[expr {$first * $cell + $cell / 2}] $y_row M6 [expr {$last * $cell + $cell / 2}] $y_row M6"
    dict set routes $name [lsort -unique $segments]
    incr laid
  }

  # ----------------------------------------------------------------------------
  # Router's segments with the spans replaced
  # ----------------------------------------------------------------------------
  set out [open $file w]
  foreach name $order {
    puts $out $name
    puts $out "("
    if {[dict exists $routes $name]} {
      foreach segment [dict get $routes $name] {
        puts $out $segment
      }
    } else {
      foreach fields [dict get $segments_of $name] {
        puts $out [join $fields " "]
      }
    }
    puts $out ")"
  }
  close $out

  # A route that misses a pin stops the read (GRT-0263). The router's own
  # segments are then read back, so that the stage goes on with them.
  if {[catch {read_global_route_segments $file}]} {
    set out [open $file w]
    puts -nonewline $out $text
    close $out
    read_global_route_segments $file
    utl::warn FLW 953 "express spans left as the router laid them: their routes missed a pin"
    return
  }

  set full 0
  dict for {key used} $usage {
    if {$used >= [dict get $capacity [lindex [split $key ,] 0]]} {
      incr full
    }
  }
  utl::info FLW 952 [format "express spans laid on M6 in the band: %d, in %d rows of %d free tracks, %d row crossings full" \
    $laid [llength $rows] [tcl::mathop::+ {*}[dict values $capacity]] $full]
  dict for {reason count} $skipped {
    utl::info FLW 954 "express nets left as routed, $reason: $count"
  }
}
