# ============================================================================
# lef_obs.tcl
# Abstract LEF obstructions opened around the pins
# ============================================================================

# write_abstract_lef -bloat_occupied_layers blocks each used layer over the
# whole die, pins included, and a router may then find a pin unreachable
# (DRT-0073). lef_obs::write keeps the LEF as it is except for its OBS
# rectangles, which become the die less every pin shape of the layer grown
# by the layer's pitch, and less the open gaps. Supply pins are straps that
# run through the block beside its own wires, so they are opened to their
# own shape alone. It needs the routed block.
namespace eval lef_obs {}

# Die {x0 y0 x1 y1} less the holes, as rectangles in slabs along y
proc lef_obs::cut {die holes} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set edges [list $die_y0 $die_y1]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set pending [lsort -integer -index 1 $holes]
  set next 0
  set active {}
  set growing {}
  set rects {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set y [lindex $edges $index]
    while {$next < [llength $pending] && [lindex $pending $next 1] <= $y} {
      lappend active [lindex $pending $next]
      incr next
    }
    set active [lmap hole $active {expr {[lindex $hole 3] > $y ? $hole : [continue]}}]

    # Blocked spans of the slab
    set spans {}
    set x $die_x0
    foreach hole [lsort -integer -index 0 $active] {
      lassign $hole hole_x0 - hole_x1
      if {$hole_x0 > $x} {
        lappend spans [list $x $hole_x0]
      }
      set x [expr {max($x, $hole_x1)}]
    }
    if {$x < $die_x1} {
      lappend spans [list $x $die_x1]
    }

    # A span that the slab below had grows upward, the others close
    set kept {}
    foreach span $spans {
      dict set kept $span [expr {[dict exists $growing $span] ? [dict get $growing $span] : $y}]
    }
    dict for {span start} $growing {
      if {![dict exists $kept $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $y]
      }
    }
    set growing $kept
  }
  dict for {span start} $growing {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $die_y1]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

# Copy of the LEF INPUT with new OBS rectangles, written to OUTPUT. GAPS
# holds {y_low y_high} pairs in microns, each open across the die on
# GAP_LAYER. Returns the rectangle count of each layer.
proc lef_obs::write {input output {gaps {}} {gap_layer M6}} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # Decimals of a database unit in microns
  set digits 0
  while {(10 ** $digits) % $dbu != 0 && $digits < 9} {
    incr digits
  }

  # Holes by layer, clipped to the die
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        if {$pitch <= 0} {
          error "lef_obs: layer [$layer getName] of [$bterm getName] has no pitch"
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
          set pitch 0
        }
        set hole [list \
          [expr {max([$box xMin] - $pitch, [$die xMin])}] [expr {max([$box yMin] - $pitch, [$die yMin])}] \
          [expr {min([$box xMax] + $pitch, [$die xMax])}] [expr {min([$box yMax] + $pitch, [$die yMax])}]]
        lassign $hole x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
          dict lappend holes [$layer getName] $hole
        }
      }
    }
  }
  foreach gap $gaps {
    lassign $gap low high
    set low  [expr {max(round($low * $dbu), [$die yMin])}]
    set high [expr {min(round($high * $dbu), [$die yMax])}]
    if {$high > $low} {
      dict lappend holes $gap_layer [list [$die xMin] $low [$die xMax] $high]
    }
  }

  set handle [open $input]
  set lines [split [read $handle] \n]
  close $handle

  # Indent of the OBS rectangles as written
  set prefix "     RECT  "
  set start [lsearch -regexp $lines {^\s*OBS\s*$}]
  if {$start >= 0} {
    foreach line [lrange $lines $start end] {
      if {[regexp {^\s*RECT\s+} $line prefix]} {
        break
      }
    }
  }

  # OBS group rewritten layer by layer, in microns from the die's corner
  set copied {}
  set in_obs 0
  set layers {}
  set tally {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {!$in_obs} {
      lappend copied $line
      set in_obs [expr {$text eq "OBS"}]
      continue
    }
    if {$text eq "END"} {
      set in_obs 0
      lappend copied $line
      continue
    }
    if {[regexp {^RECT\s} $text]} {
      continue
    }
    if {![regexp {^LAYER\s+(\S+)\s*;$} $text -> name]} {
      error "lef_obs: $input line $number in OBS not understood: $text"
    }
    if {$name in $layers} {
      error "lef_obs: $input has a second OBS group of $name"
    }
    lappend copied $line
    lappend layers $name

    set rects [cut $die_box [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]]
    foreach rect $rects {
      set values {}
      foreach value $rect origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]] {
        set micron [format %.${digits}f [expr {double($value - $origin) / $dbu}]]
        if {[string first . $micron] >= 0} {
          set micron [string trimright [string trimright $micron 0] .]
        }
        lappend values $micron
      }
      lappend copied "$prefix[join $values { }] ;"
    }
    lappend tally "$name [llength $rects]"
  }
  if {$in_obs} {
    error "lef_obs: $input ends inside OBS"
  }
  if {![llength $layers]} {
    error "lef_obs: $input has no OBS"
  }
  if {[llength $gaps] && $gap_layer ni $layers} {
    error "lef_obs: $input has no OBS of $gap_layer for the gaps"
  }

  set handle [open $output w]
  puts -nonewline $handle [join $copied \n]
  close $handle
  return "OBS rectangles by layer: [join $tally {, }]"
}
