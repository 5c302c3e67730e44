# ============================================================================
# place_plan.tcl
# End fences, express stage and its repeaters
# ============================================================================

source [file join [file dirname [info script]] place_common.tcl]

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set tiles    [tile_row]
set channels [tile_channels]
set halo     [ord::microns_to_dbu $::env(TOP_TILE_HALO)]

# ----------------------------------------------------------------------------
# Error chain stages
# ----------------------------------------------------------------------------
# Stage t of the error chain takes tile t's flags and stands in the channel
# west of tile t, stage 0 in the west end. A register's stage is the number
# of chain registers that follow it on the way west.
set chain [cells_matching $::env(TOP_ERROR_CHAIN)]
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# the chain register that a register's output reaches through logic
proc follower {inst chain registers} {
  set front [list $inst]
  set seen [list $inst]
  for {set level 0} {$level < 4 && [llength $front] > 0} {incr level} {
    set reached {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          set other [$sink getInst]
          if {$other in $seen} {
            continue
          }
          lappend seen $other
          if {$other in $chain} {
            return $other
          }
          if {![dict exists $registers [$other getName]]} {
            lappend reached $other
          }
        }
      }
    }
    set front $reached
  }
  return ""
}

set next {}
foreach inst $chain {
  dict set next $inst [follower $inst $chain $registers]
}
set stage_of {}
foreach inst $chain {
  set depth 0
  for {set at [dict get $next $inst]} {$at ne "" && $depth <= [llength $tiles]} {set at [dict get $next $at]} {
    incr depth
  }
  dict lappend stage_of $depth $inst
}

# ----------------------------------------------------------------------------
# End units
# ----------------------------------------------------------------------------
set first [[lindex $tiles 0 1] getBBox]
set last  [[lindex $tiles end 1] getBBox]
set west_units [cells_matching $::env(TOP_WEST_UNITS)]
if {[dict exists $stage_of 0]} {
  lappend west_units {*}[dict get $stage_of 0]
}
set east_units [cells_matching $::env(TOP_EAST_UNITS)]
# The strip along the die edge stays outside the fences for the port buffers.
fence west_end INCLUSIVE [list [expr {[$core xMin] + $halo}] [$core yMin] \
  [expr {[$first xMin] - $halo}] [$core yMax]] $west_units
fence east_end INCLUSIVE [list [expr {[$last xMax] + $halo}] [$core yMin] \
  [expr {[$core xMax] - $halo}] [$core yMax]] $east_units

# ----------------------------------------------------------------------------
# Express stage
# ----------------------------------------------------------------------------
# The stage fills the channel between the two middle tiles at the height of
# the tiles' M6 band, so that its wires run straight into the band.
set middle [expr {[llength $tiles] / 2 - 1}]
lassign [lindex $channels $middle] channel_low channel_high
set tile [lindex $tiles $middle 1]
lassign [tile_band [$tile getMaster]] band_low band_high
set tile_y [lindex [$tile getLocation] 1]
set band_low  [expr {$tile_y + $band_low}]
set band_high [expr {$tile_y + $band_high}]

set stage [cells_matching $::env(TOP_EXPRESS_STAGE)]
fence express_stage INCLUSIVE [list [expr {$channel_low + $halo}] $band_low \
  [expr {$channel_high - $halo}] $band_high] $stage

# The core reset registers stand under the stage, beside the clk and rst_n
# pins, so that the reset reaches both ends of the row in one cycle.
fence middle INCLUSIVE [list [expr {$channel_low + $halo}] [$core yMin] \
  [expr {$channel_high - $halo}] [expr {$band_low - $halo}]] [cells_matching $::env(TOP_MIDDLE_UNITS)]

set top_of_core [$core yMax]
dict for {depth members} $stage_of {
  if {$depth == 0 || $depth >= [llength $tiles]} {
    continue
  }
  lassign [lindex $channels [expr {$depth - 1}]] low high
  fence error_stage_$depth INCLUSIVE [list [expr {$low + $halo}] [expr {$band_high + $halo}] \
    [expr {$high - $halo}] $top_of_core] $members
}

# ----------------------------------------------------------------------------
# Express repeaters
# ----------------------------------------------------------------------------
# Every net between the stage and an end unit is cut once in each channel
# that it crosses, so that each span is one tile pitch long. The repeaters
# stand at the band's height and stay fixed through global
# placement, which would otherwise buffer the nets over the tiles. A trial
# with a further column in each end unit beside the row diverged in global
# placement (GPL-0305) after its routability rounds had inflated the cells
# by 108%.
set unit_of {}
foreach inst $west_units { dict set unit_of $inst west }
foreach inst $east_units { dict set unit_of $inst east }
foreach inst $stage      { dict set unit_of $inst stage }

set express {west {} east {}}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sides {}
  foreach iterm [$net getITerms] {
    if {[dict exists $unit_of [$iterm getInst]]} {
      dict set sides [dict get $unit_of [$iterm getInst]] 1
    }
  }
  foreach side {west east} {
    if {[dict exists $sides stage] && [dict exists $sides $side] && [dict size $sides] == 2} {
      dict lappend express $side $net
    }
  }
}

# BUFx12f drives a tile pitch of M6 in 52 ps at SS with 60 ps of slew; the
# specification derives the size.
set repeater_cell BUFx12f_ASAP7_75t_L
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_y [$core yMin]
set tracks [band_tracks $tile]
set slots 5
set repeaters {}
set crowded 0

# Each net is given one free M6 track of the band, spread evenly over them,
# and its repeaters stand in the cell row under that track, so that a
# span's wire runs along the row from pin to pin and needs no M5 in the
# channel. The slots of a cell row share out the channel's width.
foreach side {west east} {
  set nets [dict get $express $side]
  set count [llength $nets]
  if {$side eq "west"} {
    set crossed [lrange $channels 0 [expr {$middle - 1}]]
  } else {
    set crossed [lrange $channels [expr {$middle + 1}] end]
  }
  if {$count > [llength $tracks]} {
    utl::warn FLW 936 "$count express nets on the $side side for [llength $tracks] free M6 tracks in the band"
  }

  set index 0
  set taken {}
  foreach net $nets {
    set driver_unit ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_unit [dict get $unit_of [$iterm getInst]]
      }
    }

    # loads on the far side of the net from its driver
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $unit_of [$iterm getInst]]
          && [dict get $unit_of [$iterm getInst]] ne $driver_unit} {
        lappend loads [get_pins [$iterm getName]]
      }
    }

    # channels in order from the driver
    set order $crossed
    if {($driver_unit eq "stage") != ($side eq "east")} {
      set order [lreverse $crossed]
    }
    set track [lindex $tracks [expr {$index * [llength $tracks] / max(1, $count)}]]
    set cell_row [expr {($track - $core_y) / $row_height}]
    set y [expr {$core_y + $cell_row * $row_height}]
    dict incr taken $cell_row
    set slot [expr {[dict get $taken $cell_row] - 1}]
    if {$slot >= $slots} {
      incr crowded
      set slot [expr {$slot % $slots}]
    }
    foreach channel $order {
      set span [expr {[lindex $channel 1] - [lindex $channel 0] - 2 * $halo}]
      set x [expr {[lindex $channel 0] + $halo + ($slot * $span / $slots / $site_width) * $site_width}]
      set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name express_repeater -net_name express_span]
      lappend repeaters [get_full_name $buffer]
    }
    incr index
  }
}
if {$crowded > 0} {
  utl::warn FLW 937 "$crowded express nets share a slot of their cell row"
}

foreach name $repeaters {
  [$block findInst $name] setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $name]]]
}
utl::info FLW 933 "[llength $repeaters] express repeaters placed"
