# ============================================================================
# place_common.tcl
# Tiles, channels, band and units found by query
# ============================================================================

# Tiles of the row, west to east, as {index inst}
proc tile_row {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "xbar_tile"
        && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      lappend tiles [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $tiles]
}

# Channels between neighbouring tiles, as {xMin xMax} in DBU
proc tile_channels {} {
  set channels {}
  set tiles [tile_row]
  for {set i 0} {$i < [llength $tiles] - 1} {incr i} {
    set west [[lindex $tiles $i 1] getBBox]
    set east [[lindex $tiles [expr {$i + 1}] 1] getBBox]
    lappend channels [list [$west xMax] [$east xMin]]
  }
  return $channels
}

# The tile's reserved M6 band, {yMin yMax} in DBU from the tile's origin: the
# widest gap that the abstract's M6 obstructions leave across the tile. The
# tile's own supply straps cross the band, so obstructions under 1 um tall
# are passed over. A tile that leaves no band is given its middle third,
# with a warning.
proc tile_band {master} {
  set height [$master getHeight]
  set covered {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"
        && [$box yMax] - [$box yMin] >= [ord::microns_to_dbu 1.0]} {
      lappend covered [list [$box yMin] [$box yMax]]
    }
  }
  set best {0 0}
  set edge 0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span low high
    if {$low - $edge > [lindex $best 1] - [lindex $best 0]} {
      set best [list $edge $low]
    }
    set edge [expr {max($edge, $high)}]
  }
  if {$height - $edge > [lindex $best 1] - [lindex $best 0]} {
    set best [list $edge $height]
  }
  if {[lindex $best 1] - [lindex $best 0] < $height / 10} {
    utl::warn FLW 930 "the tile abstract leaves no M6 band open; taking its middle third"
    set best [list [expr {$height / 3}] [expr {2 * $height / 3}]]
  }
  return $best
}

# Free M6 tracks in a tile's band, as absolute y in DBU, west to east the
# same for every tile of the row. A track whose wire would stand within the
# spacing of an obstruction or an M6 pin of the tile, or of the top's own M6
# supply straps in the channels and ends, is not free. All of those shapes
# are wider than 0.032 um, and the kit's spacing table asks 0.072 um from
# such a shape, so a track's centre keeps 0.088 um from its edge. With the
# minimum spacing of 0.032 um in its place, the wires beside the straps and
# at the band's edges broke the rule in the detailed route.
proc band_tracks {tile} {
  set master [$tile getMaster]
  set tile_y [lindex [$tile getLocation] 1]
  lassign [tile_band $master] band_low band_high
  set blocked {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend blocked [list [expr {$tile_y + [$box yMin]}] [expr {$tile_y + [$box yMax]}]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
          lappend blocked [list [expr {$tile_y + [$box yMin]}] [expr {$tile_y + [$box yMax]}]]
        }
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M6]]
  set spacing [ord::microns_to_dbu 0.088]
  set tracks {}
  foreach y [$grid getGridY] {
    if {$y < $tile_y + $band_low || $y > $tile_y + $band_high} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {$y > [lindex $span 0] - $spacing && $y < [lindex $span 1] + $spacing} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $y
    }
  }
  return $tracks
}

# Cells whose names match any of the patterns
proc cells_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 931 "no cell matches $patterns"
  }
  return $found
}

# A placement region holding its members
proc fence {name type box members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 932 [format "%-14s %5d cells in x %8.3f-%8.3f, y %6.3f-%6.3f um" $name [llength $members] \
    {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] {ord::dbu_to_microns $value}]]
  return $region
}
