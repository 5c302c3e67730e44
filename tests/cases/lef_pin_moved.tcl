# ============================================================================
# lef_pin_moved.tcl
# Bad input: tile LEF with clk moved, M3 open, M6 gaps blocked
# ============================================================================

# Run with tclsh: lef_pin_moved.tcl INPUT OUTPUT. It writes a copy of the
# tile's LEF in which clk has left its M5 pin on the south edge for an M4
# pin halfway up the west edge, the OBS of M3 is gone, the OBS of M6 covers
# the whole die, express band gaps included, and the OBS of M2 leaves the top
# 1 um of the die open. check_lef.tcl must fail on the copy with a line for
# each of the five.
lassign $argv input output
set handle [open $input]
set lines [split [read $handle] \n]
close $handle

regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [join $lines \n] -> width height
set middle [format %.3f [expr {round($height / 2.0 / 0.048) * 0.048}]]

set output_lines {}
set in_clk 0
set in_obs 0
set layer ""
set moved 0
set dropped 0
set covered 0
set shortened 0
foreach line $lines {
  set text [string trim $line]
  if {$text eq "PIN clk"} {
    set in_clk 1
  } elseif {$in_clk && $text eq "END clk"} {
    set in_clk 0
  } elseif {$text eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $text eq "END"} {
    set in_obs 0
  }

  # clk shape
  if {$in_clk && [regexp {^LAYER\s} $text]} {
    lappend output_lines "      LAYER M4 ;"
    continue
  }
  if {$in_clk && [regexp {^RECT\s} $text]} {
    lappend output_lines [format "        RECT  0 %s 0.2 %.3f ;" $middle [expr {$middle + 0.024}]]
    incr moved
    continue
  }

  # M3 obstruction dropped, M6 whole, M2 short of the top
  if {$in_obs && [regexp {^LAYER\s+(\S+)} $text -> layer]} {
    if {$layer eq "M3"} {
      incr dropped
      continue
    }
    if {$layer eq "M6"} {
      lappend output_lines $line [format "     RECT  0 0 %s %s ;" $width $height]
      incr covered
      continue
    }
  }
  if {$in_obs && $layer eq "M6" && [regexp {^RECT\s} $text]} {
    continue
  }
  if {$in_obs && $layer eq "M3" && [regexp {^RECT\s} $text]} {
    continue
  }
  if {$in_obs && $layer eq "M2" && [regexp {^RECT\s} $text]} {
    if {!$shortened} {
      lappend output_lines [format "     RECT  0 0 %s %.3f ;" $width [expr {$height - 1.0}]]
    }
    incr shortened
    continue
  }
  lappend output_lines $line
}

if {$moved != 1 || $dropped != 1 || $covered != 1 || $shortened < 1} {
  puts stderr "lef_pin_moved: $moved clk shapes moved, $dropped M3 OBS groups dropped, $covered M6 OBS groups\
    made whole and $shortened M2 OBS rectangles replaced, wanted one each and at least one"
  exit 1
}
set handle [open $output w]
puts -nonewline $handle [join $output_lines \n]
close $handle
puts "lef_pin_moved: clk moved to M4 on the west edge at $middle um, M3 OBS dropped,\
  M6 OBS over the whole die, M2 OBS open above [expr {$height - 1.0}] um, written to $output"
