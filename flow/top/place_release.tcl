# ============================================================================
# place_release.tcl
# Fences and express repeaters released after global placement
# ============================================================================

source [file join [file dirname [info script]] place_common.tcl]

set block [ord::get_db_block]

# The fences have placed their members. Removed now, they no longer bar port
# and repair buffers from the ends and channels during legalization.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

foreach inst [cells_matching {*express_repeater*}] {
  $inst setPlacementStatus PLACED
  unset_dont_touch [get_cells [$inst getName]]
  unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]]]]
}

# ----------------------------------------------------------------------------
# Scan chains of the top's own registers
# ----------------------------------------------------------------------------
source $::env(TOP_SCAN_STITCH_TCL)
source [file join [file dirname [info script]] scan_order.tcl]
