# ============================================================================
# pin_sides.tcl
# Pin edges of the tile and the top
# ============================================================================

# Sourced by the floorplan and LEF checks after the database is read.

# Edge of each port, by its name without the bus index
set pin_sides {
  tile {
    inj_*          north
    slc_*          south
    flt_*          south
    cpl_*          south
    clk            south
    west_*         west
    cfg_in_*       west
    east_*         east
    cfg_out_*      east
    rst_n          south
    scan_en        south
    err_*          west
    tile_id*       west
    quadrant_id*   west
  }
  top {
    inj_*          north
    slc_*          south
    flt_*          south
    cpl_*          south
    clk            south
    rst_n          south
    scan_en        south
    west_*         west
    east_*         east
    s_axi_*        west
    aclk           west
    aresetn        west
    quadrant_id*   west
  }
}

# A tile's first half of chains enter and leave on its north edge, the rest
# on its south edge. The top numbers the tiles' chains first, each over or
# under its tile's pin, and its own chains after them enter on the north
# edge and leave on the south.
proc scan_side {name tile_chains tiles} {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> way chain]} {
    return ""
  }
  if {$chain < $tile_chains * $tiles} {
    return [expr {$chain % $tile_chains < $tile_chains / 2 ? "north" : "south"}]
  }
  return [expr {$way eq "in" ? "north" : "south"}]
}

# Wanted edge of a port, empty when no rule names it
proc wanted_side {level name tile_chains tiles} {
  set side [scan_side $name $tile_chains $tiles]
  if {$side ne ""} {
    return $side
  }
  foreach {pattern side} [dict get $::pin_sides $level] {
    if {[string match $pattern [regsub {\[\d+\]$} $name ""]]} {
      return $side
    }
  }
  return ""
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

# Edge that a rectangle {x0 y0 x1 y1} touches
proc box_side {box} {
  lassign $box x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  return inside
}

proc side_of {name} {
  set box [pin_box $name]
  if {![llength $box]} {
    return none
  }
  return [box_side $box]
}
