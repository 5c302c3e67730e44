# ============================================================================
# pins.tcl
# Tile pins by interface, east and west matched
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set ::die_width  [ord::dbu_to_microns [$die xMax]]
set ::die_height [ord::dbu_to_microns [$die yMax]]
set width  $::die_width
set height $::die_height

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Every bit of the ports whose names match the pattern, scalars first, then
# bus bits in ascending index order.
proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      lappend found [list $base $index $name]
    } else {
      lappend found [list $name -1 $name]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# The bits of a bus that belong to one of its equal slices (a core port).
proc slice_bits {pattern slice slices} {
  set bits [port_bits $pattern]
  set size [expr {[llength $bits] / $slices}]
  return [lrange $bits [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
}

proc snap_to_track {layer_name position vertical} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [ord::microns_to_dbu $position]
  set index [expr {round(double($dbu - $origin) / $step)}]
  return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

# ----------------------------------------------------------------------------
# Placement along an edge
# ----------------------------------------------------------------------------
# North and south pins are on M5 and run west to east, west and east pins are
# on M4 and run north to south. A group is centred on the given position.
set ::pin_layer(north) M5
set ::pin_layer(south) M5
set ::pin_layer(west)  M4
set ::pin_layer(east)  M4

proc place_group {names side center pitch} {
  set span [expr {([llength $names] - 1) * $pitch}]
  set position [expr {$side in {north south} ? $center - $span / 2.0 : $center + $span / 2.0}]
  foreach name $names {
    place_one $name $side $position
    set position [expr {$side in {north south} ? $position + $pitch : $position - $pitch}]
  }
}

proc place_one {name side position} {
  set layer $::pin_layer($side)
  set width $::die_width
  set height $::die_height
  switch $side {
    north { set x [snap_to_track $layer $position 1]; set y $height; set size {0.024 0.2} }
    south { set x [snap_to_track $layer $position 1]; set y 0;       set size {0.024 0.2} }
    west  { set x 0;      set y [snap_to_track $layer $position 0]; set size {0.2 0.024} }
    east  { set x $width; set y [snap_to_track $layer $position 0]; set size {0.2 0.024} }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

proc pin_height {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set link_pitch  0.144
set core_pitch  0.192
set slice_pitch 0.192
set chain_inset 3.0

# ----------------------------------------------------------------------------
# North: core inject ports
# ----------------------------------------------------------------------------
# Port 0 feeds the west half and port 1 the east half.
for {set port 0} {$port < 2} {incr port} {
  set names [concat \
    [slice_bits inj_valid* $port 2] \
    [slice_bits inj_flit* $port 2] \
    [slice_bits inj_credit* $port 2]]
  place_group $names north [expr {$width * (2 * $port + 1) / 4.0}] $core_pitch
}

# ----------------------------------------------------------------------------
# South: slice and filter eject, completions, clock and reset
# ----------------------------------------------------------------------------
place_group [concat [port_bits slc_valid] [port_bits slc_flit*] [port_bits slc_credit]] \
  south [expr {$width / 4.0}] $slice_pitch
place_group [concat [port_bits flt_valid] [port_bits flt_flit*] [port_bits flt_credit]] \
  south [expr {$width * 3 / 4.0}] $slice_pitch

# The clock enters at the middle of the south edge, under the switch, with
# reset and scan enable beside it. Completions for core port 0 go west of it
# towards port 0's ordering table, those for port 1 east.
place_group [list rst_n clk scan_en] south [expr {$width / 2.0}] $slice_pitch
place_group [concat [slice_bits cpl_valid* 0 2] [slice_bits cpl_tag* 0 2]] \
  south [expr {$width / 2.0 - 2.0}] $slice_pitch
place_group [concat [slice_bits cpl_valid* 1 2] [slice_bits cpl_tag* 1 2]] \
  south [expr {$width / 2.0 + 2.0}] $slice_pitch

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The first half of the chains lies in the north half of the tile and the
# rest in the south, each over its own share of the width. A chain's input is
# at the west end of its share and its output at the east end.
set chain_inputs  [port_bits scan_in*]
set chain_outputs [port_bits scan_out*]
set chains [llength $chain_inputs]
set per_edge [expr {$chains / 2}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set side  [expr {$chain < $per_edge ? "north" : "south"}]
  set share [expr {$width / $per_edge}]
  set west  [expr {($chain % $per_edge) * $share}]
  place_one [lindex $chain_inputs $chain]  $side [expr {$west + $chain_inset}]
  place_one [lindex $chain_outputs $chain] $side [expr {$west + $share - $chain_inset}]
}

# ----------------------------------------------------------------------------
# West: mask chain, links, error flags and straps
# ----------------------------------------------------------------------------
# From north to south: the mask chain beside the hash units, the eastbound
# link (input buffer), the westbound link (output register), then the error
# flags, which travel west to the register block, and the static straps.
set west_groups [list \
  [concat [port_bits cfg_in_valid] [port_bits cfg_in_hold] [port_bits cfg_in_data*]] \
  [concat [port_bits west_in_valid] [port_bits west_in_flit*] [port_bits west_in_credit]] \
  [concat [port_bits west_out_valid] [port_bits west_out_flit*] [port_bits west_out_credit]] \
  [concat [port_bits err_*] [port_bits tile_id*] [port_bits quadrant_id*]]]

set west_count 0
foreach group $west_groups {
  incr west_count [llength $group]
}
set gap [expr {($height - 4.0 - ($west_count - [llength $west_groups]) * $link_pitch) \
  / ([llength $west_groups] - 1)}]
set position [expr {$height - 2.0}]
foreach group $west_groups {
  foreach name $group {
    place_one $name west $position
    set position [expr {$position - $link_pitch}]
  }
  set position [expr {$position + $link_pitch - $gap}]
}

# ----------------------------------------------------------------------------
# East: each pin level with its west partner
# ----------------------------------------------------------------------------
# east_out_* meets the next tile's west_in_*, and east_in_* its west_out_*,
# so each is placed at the height of the same bit on this tile's west edge.
foreach name [port_bits east_*] {
  set partner [string map {east_out_ west_in_ east_in_ west_out_} $name]
  place_one $name east [pin_height $partner]
}
foreach name [port_bits cfg_out_*] {
  place_one $name east [pin_height [string map {cfg_out_ cfg_in_} $name]]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 901 "Pins left unplaced: $unplaced"
}
