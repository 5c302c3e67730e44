# ============================================================================
# check_lef.tcl
# Hand-off LEF of one level against its routed database
# ============================================================================

# Run with openroad from the repository root. CHECK_LEF_LEVEL picks the
# level, tile or top. CHECK_LEF_TILE_LEF and CHECK_LEF_TILE_ODB, or
# CHECK_LEF_TOP_LEF and CHECK_LEF_TOP_ODB, name the LEF and the routed
# database. Every miss is printed on a line of its own and the run exits 1.
# The LEF is parsed here as text, because reading it into the session would
# give a second cell of the block's own name.

set level [expr {[info exists ::env(CHECK_LEF_LEVEL)] ? $::env(CHECK_LEF_LEVEL) : ""}]
set defaults {
  tile {build/handoff/xbar_tile.lef build/tile/results/asap7/tile/base/6_final.odb}
  top  {build/handoff/xbar_top.lef  build/top/results/asap7/top/base/6_final.odb}
}
set package rtl/xbar_pkg.sv

set misses 0
proc miss {text} {
  puts "$::level miss: $text"
  incr ::misses
}

proc fail {text} {
  puts "LEF CHECK FAIL: $::level: $text"
  exit 1
}

if {![dict exists $defaults $level]} {
  fail "CHECK_LEF_LEVEL is '$level', not tile or top"
}
set prefix CHECK_LEF_[string toupper $level]
lassign [dict get $defaults $level] lef_file odb_file
if {[info exists ::env(${prefix}_LEF)] && $::env(${prefix}_LEF) ne ""} {
  set lef_file $::env(${prefix}_LEF)
}
if {[info exists ::env(${prefix}_ODB)] && $::env(${prefix}_ODB) ne ""} {
  set odb_file $::env(${prefix}_ODB)
}
foreach file [list $lef_file $odb_file $package] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "$level: LEF $lef_file"
puts "$level: database $odb_file"

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set dbu   [$tech getDbUnitsPerMicron]
source [file join [file dirname [info script]] pin_sides.tcl]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {box} {
  return "([join [lmap value $box {um $value}] { }])"
}

# ----------------------------------------------------------------------------
# LEF text
# ----------------------------------------------------------------------------
# One statement a line, as write_abstract_lef writes it. Inside a PIN only
# DIRECTION, USE and PORT groups of LAYER and RECT are known, inside OBS only
# LAYER and RECT; any other line there is a miss. Rectangles are turned into
# database units from the die's lower left corner.
set handle [open $lef_file]
set lines [split [read $handle] \n]
close $handle

set macros {}
set size {}
set pins {}
set obstructions {}
set group ""
set pin ""
set layer ""
set number 0

proc to_box {numbers} {
  set box {}
  foreach value $numbers offset [list [$::die xMin] [$::die yMin] [$::die xMin] [$::die yMin]] {
    lappend box [expr {round($value * $::dbu) + $offset}]
  }
  return $box
}

set real {(-?[0-9]*\.?[0-9]+)}
foreach line $lines {
  incr number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  switch $group {
    "" {
      if {[regexp {^MACRO\s+(\S+)$} $text -> name]} {
        lappend macros $name
        set group macro
      }
    }
    macro {
      if {[regexp "^SIZE\\s+$real\\s+BY\\s+$real\\s*;$" $text -> width height]} {
        set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
      } elseif {[regexp "^ORIGIN\\s+$real\\s+$real\\s*;$" $text -> x y] && ($x != 0 || $y != 0)} {
        miss "line $number: ORIGIN $x $y, the check reads only a macro at 0 0"
      } elseif {[regexp {^PIN\s+(\S+)$} $text -> pin]} {
        if {[dict exists $pins $pin]} {
          miss "line $number: PIN $pin a second time"
        }
        dict set pins $pin {direction "" use "" shapes {}}
        set group pin
      } elseif {$text eq "OBS"} {
        set group obs
        set layer ""
      } elseif {[regexp {^END\s+(\S+)$} $text -> name] && $name eq [lindex $macros end]} {
        set group ""
      }
    }
    pin {
      if {[regexp {^DIRECTION\s+([A-Z ]+?)\s*;$} $text -> direction]} {
        dict set pins $pin direction $direction
      } elseif {[regexp {^USE\s+(\w+)\s*;$} $text -> use]} {
        dict set pins $pin use $use
      } elseif {$text eq "PORT"} {
        set group port
        set layer ""
      } elseif {$text eq "END $pin"} {
        set group macro
      } else {
        miss "line $number in PIN $pin not understood: $text"
      }
    }
    port {
      if {[regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
      } elseif {[regexp "^RECT\\s+$real\\s+$real\\s+$real\\s+$real\\s*;$" $text -> x0 y0 x1 y1] && $layer ne ""} {
        set shapes [dict get $pins $pin shapes]
        lappend shapes [list $layer {*}[to_box [list $x0 $y0 $x1 $y1]]]
        dict set pins $pin shapes $shapes
      } elseif {$text eq "END"} {
        set group pin
      } else {
        miss "line $number in PIN $pin not understood: $text"
      }
    }
    obs {
      if {[regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
        dict lappend obstructions $layer
      } elseif {[regexp "^RECT\\s+$real\\s+$real\\s+$real\\s+$real\\s*;$" $text -> x0 y0 x1 y1] && $layer ne ""} {
        dict lappend obstructions $layer [to_box [list $x0 $y0 $x1 $y1]]
      } elseif {$text eq "END"} {
        set group macro
      } else {
        miss "line $number in OBS not understood: $text"
      }
    }
  }
}
if {$group ne ""} {
  miss "the LEF ends inside a $group group"
}

# ----------------------------------------------------------------------------
# Macro and size
# ----------------------------------------------------------------------------
# One MACRO of the block's name, and its SIZE the die's width and height.
if {$macros ne [list [$block getName]]} {
  miss "MACRO [expr {[llength $macros] ? [join $macros {, }] : {none}}], the database is [$block getName]"
}
if {![llength $size]} {
  miss "no SIZE"
} elseif {abs([lindex $size 0] - [$die dx]) > 1 || abs([lindex $size 1] - [$die dy]) > 1} {
  miss "SIZE [um [lindex $size 0]] by [um [lindex $size 1]], the die is [um [$die dx]] by [um [$die dy]]"
}
puts "$level: MACRO [join $macros {, }], SIZE [um [lindex $size 0]] by [um [lindex $size 1]], [dict size $pins] PINs"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each port of the database, signal and supply alike, is a PIN of the same
# name with its direction, its USE and its shapes: the same layers, and for
# each shape a rectangle whose four edges lie within one database unit of the
# database's. No PIN is left over.
proc same_box {first second} {
  foreach a $first b $second {
    if {abs($a - $b) > 1} {
      return 0
    }
  }
  return 1
}

proc layers_of {shapes} {
  return [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
}

set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set ports $name [list direction [$bterm getIoType] use [$bterm getSigType] shapes $shapes]
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$bterm getSigType]
  }
}

set pin_misses 0
dict for {name port} $ports {
  if {![dict exists $pins $name]} {
    miss "$name: port of the database, no PIN in the LEF"
    incr pin_misses
    continue
  }
  set pin [dict get $pins $name]
  foreach field {direction use} keyword {DIRECTION USE} {
    if {[dict get $pin $field] ne [dict get $port $field]} {
      miss "$name: $keyword [dict get $pin $field] in the LEF, [dict get $port $field] in the database"
      incr pin_misses
    }
  }
  set lef_shapes [dict get $pin shapes]
  set db_shapes [dict get $port shapes]
  if {[layers_of $lef_shapes] ne [layers_of $db_shapes]} {
    miss "$name: layer [join [layers_of $lef_shapes] { }] in the LEF, [join [layers_of $db_shapes] { }] in the database"
    incr pin_misses
  }
  set unmatched {}
  foreach shape $db_shapes {
    set found -1
    set index 0
    foreach candidate $lef_shapes {
      if {[lindex $candidate 0] eq [lindex $shape 0] && [same_box [lrange $candidate 1 4] [lrange $shape 1 4]]} {
        set found $index
        break
      }
      incr index
    }
    if {$found < 0} {
      lappend unmatched $shape
    } else {
      set lef_shapes [lreplace $lef_shapes $found $found]
    }
  }
  if {[llength $unmatched] || [llength $lef_shapes]} {
    set text "$name: shapes without a match, [llength $lef_shapes] in the LEF"
    if {[llength $lef_shapes]} {
      append text " (first [lindex $lef_shapes 0 0] [box_text [lrange [lindex $lef_shapes 0] 1 4]])"
    }
    append text " and [llength $unmatched] in the database"
    if {[llength $unmatched]} {
      append text " (first [lindex $unmatched 0 0] [box_text [lrange [lindex $unmatched 0] 1 4]])"
    }
    miss $text
    incr pin_misses
  }
}
dict for {name pin} $pins {
  if {![dict exists $ports $name]} {
    miss "$name: PIN of the LEF, no port in the database"
    incr pin_misses
  }
}

# Supply pins by name and kind
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [dict get $supplies $name] ne $use} {
    miss "$name: no $use port in the database"
    incr pin_misses
  } elseif {[dict exists $pins $name]} {
    puts "$level: $name USE [dict get $pins $name use] on [join [layers_of [dict get $pins $name shapes]] { }]\
      in the LEF, on [join [layers_of [dict get $ports $name shapes]] { }] in the database"
  }
}
puts "$level: [dict size $ports] ports in the database, [dict size $supplies] of them supplies, $pin_misses pin misses"

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
# Every shape of a signal PIN must touch the edge that pin_sides.tcl gives
# its port. A port that no rule names is a miss.
set handle [open $package]
set found [regexp {TILE_CHAINS\s*=\s*(\d+)} [read $handle] -> tile_chains]
close $handle
if {!$found} {
  fail "no TILE_CHAINS in $package"
}
set tiles 1
if {$level eq "top"} {
  set tiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xbar_tile"} {
      incr tiles
    }
  }
}

set edge_misses 0
set sides_seen {}
dict for {name pin} $pins {
  if {[dict exists $supplies $name] || ![dict exists $ports $name]} {
    continue
  }
  set wanted [wanted_side $level $name $tile_chains $tiles]
  if {$wanted eq ""} {
    miss "$name: no edge rule names this port"
    incr edge_misses
    continue
  }
  foreach shape [dict get $pin shapes] {
    set side [box_side [lrange $shape 1 4]]
    if {$side ne $wanted} {
      miss "$name: on the $side edge, wanted $wanted"
      incr edge_misses
      break
    }
    dict incr sides_seen $side
  }
}
puts "$level: signal pin shapes by edge: $sides_seen, $edge_misses edge misses"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# A routing layer is used when a wire or via of any net, regular or special,
# has metal on it. On each used layer the LEF's OBS rectangles must lie
# inside the die and block all of it, pins included, except on the tile's
# M6 the gaps that abstract.tcl leaves for the top's express wires, which
# are the database's M6 obstructions taken across the die, must lie inside
# the express band and must stay open. The detailed router reaches a pin
# under an obstruction of the whole layer, and found no access point for a
# tile pin when the obstructions were opened around the pins, so a pin
# under OBS is not a miss. All of it is compared by area. Each covered gap
# gets a line of its own after the layer's miss. A routing layer that is
# not used must carry no OBS. Layers that do not route are not compared.
proc add_via_layers {via} {
  if {$via ne "NULL"} {
    dict set ::used [[$via getTopLayer] getName] 1
    dict set ::used [[$via getBottomLayer] getName] 1
  }
}

set used {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        add_via_layers [$box getTechVia]
        add_via_layers [$box getBlockVia]
      } else {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        add_via_layers [$shape getTechVia]
        add_via_layers [$shape getVia]
      } else {
        dict set used [[$shape getTechLayer] getName] 1
      }
    }
  }
}

# Area of a union of rectangles {x0 y0 x1 y1}, swept along x
proc union_area {rects} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set pending [lsort -integer -index 0 $rects]
  set next_pending 0
  set active {}
  set area 0
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set x [lindex $edges $index]
    set step [expr {[lindex $edges $index+1] - $x}]
    while {$next_pending < [llength $pending] && [lindex $pending $next_pending 0] <= $x} {
      lappend active [lindex $pending $next_pending]
      incr next_pending
    }
    set active [lmap rect $active {expr {[lindex $rect 2] > $x ? $rect : [continue]}}]
    set covered 0
    set reach ""
    foreach rect [lsort -integer -index 1 $active] {
      lassign $rect x0 low x1 high
      if {$reach ne "" && $high <= $reach} {
        continue
      }
      if {$reach ne "" && $low < $reach} {
        set low $reach
      }
      incr covered [expr {$high - $low}]
      set reach $high
    }
    incr area [expr {$covered * $step}]
  }
  return $area
}

proc overlaps {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  return [expr {min($a1, $c1) > max($a0, $c0) && min($b1, $d1) > max($b0, $d0)}]
}

proc clip {rect} {
  lassign $rect x0 y0 x1 y1
  set x0 [expr {max($x0, [$::die xMin])}]
  set y0 [expr {max($y0, [$::die yMin])}]
  set x1 [expr {min($x1, [$::die xMax])}]
  set y1 [expr {min($y1, [$::die yMax])}]
  return [expr {$x1 > $x0 && $y1 > $y0 ? [list $x0 $y0 $x1 $y1] : {}}]
}

# Open area by layer, each piece named by its pin or as a band gap
set open {}
dict for {name port} $ports {
  foreach shape [dict get $port shapes] {
    dict lappend open [lindex $shape 0] [list $name [lrange $shape 1 4]]
  }
}
if {$level eq "tile"} {
  set band {}
  foreach property {express_band_low express_band_high} {
    set found [odb::dbIntProperty_find $block $property]
    if {$found eq "NULL"} {
      miss "the database has no property $property"
    } else {
      lappend band [$found getValue]
    }
  }
  set gaps 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    incr gaps
    if {[llength $band] == 2 && ([$box yMin] < [lindex $band 0] || [$box yMax] > [lindex $band 1])} {
      miss "M6 gap [um [$box yMin]] to [um [$box yMax]] um lies outside the express band"
    }
    dict lappend open M6 [list "band gap" [list [$die xMin] [$box yMin] [$die xMax] [$box yMax]]]
  }
  if {$gaps == 0} {
    miss "the database has no M6 obstruction, so no express band gap"
  }
  if {[llength $band] == 2} {
    puts "$level: express band [um [lindex $band 0]] to [um [lindex $band 1]] um, $gaps M6 gaps"
  }
}

set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_area [expr {[$die dx] * [$die dy]}]
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  if {![dict exists $used $name]} {
    if {[llength $rects]} {
      miss "$name: blocked in the LEF, though no wire of the database is on it"
    }
    continue
  }
  lappend blocked_layers $name
  if {![llength $rects]} {
    miss "$name: not blocked in the LEF, though the database has wires on it"
    continue
  }
  set outside 0
  set clipped {}
  foreach rect $rects {
    set inside [clip $rect]
    if {$inside ne $rect} {
      incr outside
    }
    if {[llength $inside]} {
      lappend clipped $inside
    }
  }
  if {$outside} {
    miss "$name: $outside OBS rectangles reach outside the die"
  }
  set pieces {}
  if {[dict exists $open $name]} {
    foreach piece [dict get $open $name] {
      if {[lindex $piece 0] eq "band gap"} {
        lappend pieces $piece
      }
    }
  }
  set open_rects {}
  foreach piece $pieces {
    set inside [clip [lindex $piece 1]]
    if {[llength $inside]} {
      lappend open_rects $inside
    }
  }
  set blocked_area [union_area $clipped]
  set open_area    [union_area $open_rects]
  set both_area    [union_area [concat $clipped $open_rects]]
  set under [expr {$blocked_area + $open_area - $both_area}]
  set far   [expr {$die_area - [union_area [concat $clipped $open_rects]]}]
  if {$under > 0} {
    set names {}
    set count 0
    set covered {}
    foreach piece $pieces {
      foreach rect $clipped {
        if {[overlaps [lindex $piece 1] $rect]} {
          incr count
          dict set names [lindex $piece 0] 1
          lappend covered "$level covered: $name [lindex $piece 0] [box_text [lindex $piece 1]]"
          break
        }
      }
    }
    set kinds {}
    foreach piece_name [dict keys $names] {
      if {$piece_name eq "band gap"} {
        dict set kinds "express band gaps" {}
      } else {
        dict lappend kinds [expr {[dict exists $supplies $piece_name] ? "supply pins" : "signal pins"}] $piece_name
      }
    }
    set listed [lmap {kind members} $kinds {
      expr {[llength $members] > 5 ? "$kind [join [lrange $members 0 4] {, }], ..." : [string trim "$kind [join $members {, }]"]}
    }]
    miss [format "%s: OBS covers %d band gaps that must stay open, %.3f um2: %s" $name $count \
      [expr {double($under) / $dbu / $dbu}] [join $listed {; }]]
    puts [join $covered \n]
  }
  if {$far > 0} {
    miss [format "%s: %.3f um2 of the die is not blocked%s" $name \
      [expr {double($far) / $dbu / $dbu}] [expr {$level eq "tile" && $name eq "M6" ? " outside the band gaps" : ""}]]
  }
  puts [format "%s: %-4s %4d OBS rectangles, %d open gaps, %.3f um2 of gaps under OBS, %.3f um2 neither blocked nor a gap" \
    $level $name [llength $rects] [llength $pieces] [expr {double($under) / $dbu / $dbu}] [expr {double($far) / $dbu / $dbu}]]
}
puts "$level: routing layers with wires in the database: [join $blocked_layers { }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$misses} {
  puts "LEF CHECK FAIL: $level: misses $misses"
  exit 1
}
puts "LEF CHECK PASS: $level: [dict size $pins] PINs match the database, OBS blocks [join $blocked_layers { }]"
