# ============================================================================
# floorplan.tcl
# Tile row of the quadrant top and its pins
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tile row, west to east
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xbar_tile"} {
    continue
  }
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 901 "tile instance [$inst getName] has no g_tile index"
  }
  lappend tiles [list $index $inst]
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != $::env(TOP_TILE_COUNT)} {
  utl::error FLW 902 "found [llength $tiles] tiles, expected $::env(TOP_TILE_COUNT)"
}

set tile_y $::env(TOP_ROW_MARGIN)
foreach entry $tiles {
  lassign $entry index inst
  set tile_x [expr {$::env(TOP_WEST_END) + $index * $::env(TOP_TILE_PITCH)}]
  $inst setOrient R0
  $inst setOrigin [ord::microns_to_dbu $tile_x] [ord::microns_to_dbu $tile_y]
  $inst setPlacementStatus FIRM
  utl::info FLW 903 [format "%-24s at %9.3f %7.3f" [$inst getName] $tile_x $tile_y]
}

set master [[lindex $tiles 0 1] getMaster]
set channel [expr {$::env(TOP_TILE_PITCH) - [ord::dbu_to_microns [$master getWidth]]}]
utl::info FLW 904 [format "tile %.3f x %.3f um, channel %.3f um" \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $channel]
if {$channel > $::env(TOP_CHANNEL_MAX) + 1e-6} {
  utl::error FLW 905 "channel of $channel um is wider than $::env(TOP_CHANNEL_MAX) um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $::env(TOP_PINS_TCL)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(TOP_SCAN_SWAP_TCL)
