# ============================================================================
# express_band.tcl
# M6 band kept for the top's express channel
# ============================================================================

# The band is centred on the tile and grown a track at a time until its free
# M6 tracks, net of the power straps that cross it, reach a third of the
# tile's M6 tracks. The gaps between the straps inside the band are then
# blocked on M6, so the tile routes no signal there while the straps keep
# their pitch. The bounds are stored on the block for the checks and the
# abstract.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set die   [$block getDieArea]

# A 0.032 um wire next to a strap wider than 0.033 um needs 0.072 um.
set half_wire    [ord::microns_to_dbu 0.016]
set wide_spacing [ord::microns_to_dbu 0.072]

# Blockages stop 0.04 um short of a strap, clear of the minimum spacing but
# too narrow for a wire.
set strap_gap    [ord::microns_to_dbu 0.04]

# ----------------------------------------------------------------------------
# Tracks and straps
# ----------------------------------------------------------------------------
set tracks {}
foreach y [[$block findTrackGrid $layer] getGridY] {
  if {$y > [$die yMin] && $y < [$die yMax]} {
    lappend tracks $y
  }
}

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]

proc track_is_free {y straps half_wire wide_spacing} {
  foreach strap $straps {
    lassign $strap low high
    if {$y + $half_wire + $wide_spacing > $low && $y - $half_wire - $wide_spacing < $high} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Band
# ----------------------------------------------------------------------------
set total  [llength $tracks]
set needed [expr {int(ceil($total / 3.0))}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

set centre 0
foreach y $tracks {
  if {abs($y - $middle) < abs([lindex $tracks $centre] - $middle)} {
    set centre [lsearch -exact $tracks $y]
  }
}
set first $centre
set last  $centre
while 1 {
  set free 0
  foreach y [lrange $tracks $first $last] {
    incr free [track_is_free $y $straps $half_wire $wide_spacing]
  }
  if {$free >= $needed || ($first == 0 && $last == $total - 1)} {
    break
  }
  if {$first > 0} {
    incr first -1
  }
  if {$last < $total - 1 && $free < $needed} {
    incr last
  }
}

set pitch     [ord::microns_to_dbu 0.064]
set band_low  [expr {[lindex $tracks $first] - $pitch / 2}]
set band_high [expr {[lindex $tracks $last] + $pitch / 2}]

# ----------------------------------------------------------------------------
# Blockages between the straps
# ----------------------------------------------------------------------------
set edges [list $band_low]
foreach strap $straps {
  lassign $strap low high
  if {$high > $band_low && $low < $band_high} {
    lappend edges [expr {$low - $strap_gap}] [expr {$high + $strap_gap}]
  }
}
lappend edges $band_high

# The narrow slot between a strap pair holds no wire and is left alone.
set blockages 0
foreach {low high} $edges {
  set low  [expr {max($low, $band_low)}]
  set high [expr {min($high, $band_high)}]
  if {$high - $low >= $pitch} {
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    incr blockages
  }
}

odb::dbIntProperty_create $block express_band_low $band_low
odb::dbIntProperty_create $block express_band_high $band_high

utl::info FLW 920 [format "Express band %.3f to %.3f um: %d of %d M6 tracks, %d free, %d needed, %d blockages" \
  [ord::dbu_to_microns $band_low] [ord::dbu_to_microns $band_high] \
  [expr {$last - $first + 1}] $total $free $needed $blockages]
