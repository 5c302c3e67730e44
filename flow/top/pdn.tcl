# ============================================================================
# pdn.tcl
# Power grid of the quadrant top, M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Tile centre line
# ----------------------------------------------------------------------------
# The drop analysis draws a tile's whole current at the middle of each of its
# M6 supply pins, so every tile gets a VSS and VDD pair of M7 straps astride
# its centre line. The tile pitch is twelve M7 pitches, so the offset taken
# from the first tile holds for all of them.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_tile"} {
    set first_tile $inst
    break
  }
}
set tile_centre [expr {([[$first_tile getBBox] xMin] + [[$first_tile getBBox] xMax]) / 2.0 / $dbu}]
set core_left   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset   [expr {fmod($tile_centre - 0.308 - $core_left, 10.8)}]

# The M6 straps outside the tiles continue the tiles' own M6 straps, so that
# every M6 track that the tiles leave free in the express band is free in
# the channels and the ends too. Offset by 1.08 um from the tiles' straps,
# they barred 46 of the band's 316 free tracks in every channel, and the
# spans that met them left 1,100 violations on M6 and V6 in the detailed
# route.
set tile_straps {}
foreach mterm [[$first_tile getMaster] getMTerms] {
  if {[$mterm getName] ne "VSS"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend tile_straps [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set tile_bottom [expr {[lindex [$first_tile getLocation] 1] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_offset   [expr {fmod($tile_bottom + [tcl::mathfunc::min {*}$tile_straps] - $core_bottom, 5.4)}]

# ----------------------------------------------------------------------------
# Standard-cell grid and mesh
# ----------------------------------------------------------------------------
# M5 runs at half the tile's pitch so that no M2 rail segment is longer than
# 2.7 um, which the clock buffers in the channels need. M8 and M9 carry power
# only and are at their widest (2.0 um) and closest (1.0 um) spacing.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 10.80 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 1.000 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 1.000 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock V6 arrays stand 34 nm apart against the deck's 45 nm, and stock V8
# arrays break the GDS wires check, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
define_pdn_grid -name tile -macro -cells xbar_tile -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
