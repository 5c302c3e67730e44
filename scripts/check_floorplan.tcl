# ============================================================================
# check_floorplan.tcl
# Placed tile or top held to floorplan and scan targets
# ============================================================================

# Run with openroad from the repository root. FLOORPLAN_LEVEL picks the level,
# tile (the default) or top. TILE_ODB and TILE_CONFIG, or TOP_ODB and
# TOP_CONFIG, override the placed database and the flow settings. A routed
# tile is also held to the express band wire by wire. Exits 1 on any miss,
# and a file that can't be read is a miss.

set level [expr {[info exists ::env(FLOORPLAN_LEVEL)] ? $::env(FLOORPLAN_LEVEL) : "tile"}]
if {$level eq "top"} {
  set odb_file    [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/top/results/asap7/top/base/3_place.odb"}]
  set config_file [expr {[info exists ::env(TOP_CONFIG)] ? $::env(TOP_CONFIG) : "flow/top/config.mk"}]
} else {
  set odb_file    [expr {[info exists ::env(TILE_ODB)] ? $::env(TILE_ODB) : "build/tile/results/asap7/tile/base/3_place.odb"}]
  set config_file [expr {[info exists ::env(TILE_CONFIG)] ? $::env(TILE_CONFIG) : "flow/tile/config.mk"}]
}
set package "rtl/xbar_pkg.sv"

set failures 0
proc verdict {ok text} {
  puts [format "%-6s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts ""
  if {$::failures} {
    puts "check_floorplan: $::failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

if {$level ni {tile top}} {
  verdict 0 "FLOORPLAN_LEVEL is $level, not tile or top"
  exit 1
}

foreach file [list $odb_file $config_file $package] {
  if {![file readable $file]} {
    verdict 0 "cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings {}
set handle [open $config_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

proc setting {name} {
  return [expr {[dict exists $::settings $name] ? [dict get $::settings $name] : ""}]
}

# Tiles route to M6 under the top's express channel, the top to M7 below
# the M8 and M9 supply straps.
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
verdict [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "top routing layer $top_layer ([setting MAX_ROUTING_LAYER])"
verdict [expr {[setting MIN_ROUTING_LAYER] eq "M2"}] "bottom signal layer M2 ([setting MIN_ROUTING_LAYER])"

set handle [open $package]
regexp {TILE_CHAINS\s*=\s*(\d+)} [read $handle] -> planned_chains
close $handle

# ----------------------------------------------------------------------------
# Scan helpers
# ----------------------------------------------------------------------------
proc follow {net} {
  # The load pins of a net, through buffers, hold delay cells and inverters,
  # that are scan inputs or ports, each with the inverters passed on the way
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

proc point_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain from its input port, flop by flop, as a dict of its length, the
# inverters passed, its clocks, the port it ends on and its hops: the
# distances (um, along x and y) from the input pin to the first flop, from
# flop to flop and from the last flop to the output pin
proc trace_chain {chain limit} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverters 0
  set clocks {}
  set end ""
  set flops {}
  set points [list [port_point "scan_in\[$chain\]"]]
  while {$net ne "NULL" && $length <= $limit} {
    set next [follow $net]
    set found [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $found] == 1} {
      lassign [lindex $found 0] kind inst passed
      lappend flops [$inst getName]
      lappend points [point_of $inst]
      dict incr clocks [clock_root $inst]
      incr length
      incr inverters $passed
      set net [[$inst findITerm QN] getNet]
    } else {
      lassign [lindex $ports 0] kind end passed
      incr inverters [expr {$passed eq "" ? 0 : $passed}]
      if {$end ne ""} {
        lappend points [port_point $end]
      }
      break
    }
  }
  set hops {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    lappend hops [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  return [dict create length $length inverters $inverters clocks [dict keys $clocks] end $end flops $flops hops $hops]
}

# The longest hop of the chains, where it is, and the hops over a bound and
# over a shorter reference length
proc hop_verdict {traced bound reason reference} {
  set longest 0.0
  set where ""
  set over 0
  set beyond 0
  set count 0
  dict for {chain trace} $traced {
    set flops [dict get $trace flops]
    set index 0
    foreach hop [dict get $trace hops] {
      incr count
      if {$hop > $bound} {
        incr over
      }
      if {$hop > $reference} {
        incr beyond
      }
      if {$hop > $longest} {
        set longest $hop
        set from [expr {$index == 0 ? "scan_in\[$chain\]" : [lindex $flops [expr {$index - 1}]]}]
        set to [expr {$index < [llength $flops] ? [lindex $flops $index] : [dict get $trace end]}]
        set where "chain $chain, $from to $to"
      }
      incr index
    }
  }
  verdict [expr {$count > 0 && $over == 0}] [format "longest scan hop %.2f um (%s), %d of %d hops over %.2f um, %s; %d over %.2f um" \
    $longest $where $over $count $bound $reason $beyond $reference]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Scan flops by name, after a verdict that no plain register is left
proc scan_flops {what} {
  set plain 0
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      incr plain
    }
    if {[string match SDF* $name]} {
      dict set found [$inst getName] 0
    }
  }
  verdict [expr {$plain == 0}] "$what is a scan flop ($plain plain, [dict size $found] scan)"
  return $found
}


# ----------------------------------------------------------------------------
# Top: tile row and its own chains
# ----------------------------------------------------------------------------
if {$level eq "top"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xbar_tile"} {
      set box [$inst getBBox]
      lappend tiles [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  verdict [expr {[llength $tiles] == [setting TOP_TILE_COUNT]}] "[llength $tiles] tiles, TOP_TILE_COUNT is [setting TOP_TILE_COUNT]"
  verdict [expr {[llength [lsort -unique [lmap tile $tiles {lindex $tile 2}]]] == 1}] "tiles in one row"
  set widest 0.0
  for {set i 1} {$i < [llength $tiles]} {incr i} {
    set widest [expr {max($widest, [um [expr {[lindex $tiles $i 0] - [lindex $tiles [expr {$i - 1}] 1]}]])}]
  }
  verdict [expr {[llength $tiles] > 1 && $widest <= [setting TOP_CHANNEL_MAX]}] \
    [format "channels at most %.2f um, the specification's limit is %s um" $widest [setting TOP_CHANNEL_MAX]]

  set scan_flops [scan_flops "every top register"]

  # Chains whose input reaches a tile are the tile's, and are held by the
  # tile's own run.
  set tile_chains 0
  set traced {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set reaches 0
    for {set depth 0} {$depth < 8 && $net ne "NULL" && !$reaches} {incr depth} {
      set onward NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set reaches 1
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set onward [[$inst findITerm Y] getNet]
        }
      }
      set net $onward
    }
    if {$reaches} {
      incr tile_chains
      continue
    }
    set trace [trace_chain $chain [dict size $scan_flops]]
    dict set traced $chain $trace
    foreach name [dict get $trace flops] {
      if {[dict exists $scan_flops $name]} {
        dict incr scan_flops $name
      }
    }
  }
  verdict [expr {$tile_chains == [llength $tiles] * $planned_chains}] \
    "$tile_chains chains run through the tiles, [llength $tiles] times TILE_CHAINS ($planned_chains)"
  verdict [expr {[dict size $traced] > 0}] "[dict size $traced] chains of the top's own flops"

  set on_chains 0
  foreach chain [lsort -integer [dict keys $traced]] {
    set trace [dict get $traced $chain]
    set length [dict get $trace length]
    incr on_chains $length
    set parity [expr {($length + [dict get $trace inverters]) % 2 ? "odd" : "even"}]
    set end [dict get $trace end]
    verdict [expr {$end eq "scan_out\[$chain\]" && $length > 0}] \
      "chain $chain: $length flops from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}], inversion $parity"
    set clocks [dict get $trace clocks]
    verdict [expr {[llength $clocks] == 1 && [lindex $clocks 0] ne ""}] "chain $chain on one clock ($clocks)"
  }
  set twice 0
  dict for {name visits} $scan_flops {
    if {$visits != 1} {
      incr twice
    }
  }
  verdict [expr {$twice == 0 && $on_chains == [dict size $scan_flops]}] \
    "every top scan flop on exactly one chain ($on_chains stitched of [dict size $scan_flops], $twice not once)"

  # A hop from one channel to the next spans one tile pitch along the row,
  # plus the step between the two flops' rows. Half a pitch more allows that
  # step and still fails any hop that passes over a channel.
  set pitch [um [expr {[lindex $tiles 1 0] - [lindex $tiles 0 0]}]]
  hop_verdict $traced [expr {1.5 * $pitch}] [format "1.5 tile pitches of %.2f um" $pitch] $pitch

  finish
}

set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
verdict [expr {$aspect >= 1.9 && $aspect <= 2.1}] [format "aspect %.2f:1 (%.3f x %.3f um), target 2:1" $aspect $width $height]

set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  }
  if {![$inst isPlaced]} {
    verdict 0 "[$inst getName] is not placed"
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {$macros == 0}] "no macros ($macros)"
verdict [expr {$utilization >= 47.0 && $utilization <= 60.0}] \
  [format "utilization %.1f%% without fill, sized at 52%% from synthesis, 47 to 60%% once placed" $utilization]

# ----------------------------------------------------------------------------
# M6 express band
# ----------------------------------------------------------------------------
set m6 [$tech findLayer M6]
set band_low  [[odb::dbIntProperty_find $block express_band_low] getValue]
set band_high [[odb::dbIntProperty_find $block express_band_high] getValue]

set tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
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
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
}
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend blockages [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}

# A track is usable for a signal unless a strap is within 0.072 um of its
# 0.032 um wire or a blockage covers it.
set reach [ord::microns_to_dbu [expr {0.016 + 0.072}]]
set band_tracks 0
set free 0
set open_tracks 0
foreach y $tracks {
  if {$y < $band_low || $y > $band_high} {
    continue
  }
  incr band_tracks
  set near_strap 0
  foreach strap $straps {
    if {$y + $reach > [lindex $strap 0] && $y - $reach < [lindex $strap 1]} {
      set near_strap 1
    }
  }
  if {$near_strap} {
    continue
  }
  incr free
  set covered 0
  foreach blockage $blockages {
    lassign $blockage low high west east
    if {$y >= $low && $y <= $high && $west <= [$die xMin] && $east >= [$die xMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_tracks
  }
}
set third [expr {int(ceil([llength $tracks] / 3.0))}]
verdict [expr {$free >= $third && $free >= 260}] \
  "express band [format %.2f [um $band_low]] to [format %.2f [um $band_high]] um: $free free M6 tracks of [llength $tracks], a third is $third, the channel needs 260"
verdict [expr {$open_tracks == 0 && $free > 0}] "every free M6 track in the band is blocked for tile signals ($open_tracks open)"

set centre [expr {([$die yMin] + [$die yMax]) / 2.0}]
verdict [expr {abs(($band_low + $band_high) / 2.0 - $centre) < [ord::microns_to_dbu 1.0]}] "band centred on the tile"

set pitches {}
set strap_lows [lsort -unique -integer [lmap strap $straps {lindex $strap 0}]]
set vdd_lows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend vdd_lows [$box yMin]
      }
    }
  }
}
set vdd_lows [lsort -unique -integer $vdd_lows]
for {set index 1} {$index < [llength $vdd_lows]} {incr index} {
  lappend pitches [expr {[lindex $vdd_lows $index] - [lindex $vdd_lows [expr {$index - 1}]]}]
}
verdict [expr {[llength [lsort -unique $pitches]] == 1 && [llength $vdd_lows] > 2}] \
  "M6 straps keep one pitch across the band ([lsort -unique [lmap pitch $pitches {um $pitch}]] um)"

set crossing 0
foreach low $vdd_lows {
  if {$low > $band_low && $low < $band_high} {
    incr crossing
  }
}
verdict [expr {$crossing > 0}] "$crossing VDD straps cross the band"

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
# Once routed, no signal or clock wire, and no via landing on M6, may lie in
# the band, and none may rise above M6. The supply straps are special wires
# and are not looked at here.
set routed_nets 0
set in_band {}
set above {}
set top_level [$m6 getRoutingLevel]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      } elseif {$layer eq $m6 && [$shape yMax] > $band_low && [$shape yMin] < $band_high} {
        lappend in_band [$net getName]
      }
    }
  }
}
set in_band [lsort -unique $in_band]
set above [lsort -unique $above]
if {$routed_nets || [info exists ::env(TILE_ROUTED)]} {
  verdict [expr {$routed_nets > 0}] "$routed_nets routed nets"
  verdict [expr {![llength $in_band]}] \
    "no tile wire on M6 in the express band ([llength $in_band] nets: [lrange $in_band 0 4])"
  verdict [expr {![llength $above]}] "no tile wire above M6 ([llength $above] nets: [lrange $above 0 4])"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pin_sides.tcl]
set sides [dict get $pin_sides tile]
set layers_used {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set box [pin_box $name]
  if {![llength $box]} {
    verdict 0 "$name has no pin"
    continue
  }
  dict incr layers_used [lindex $box 4]
  foreach {pattern side} $sides {
    if {[string match $pattern [regsub {\[\d+\]$} $name ""]] && [side_of $name] ne $side} {
      verdict 0 "$name on the [side_of $name] edge, wanted $side"
    }
  }
}
set legal_layers [lmap layer {M2 M3 M4 M5 M6} {set layer}]
set bad_layers [lmap layer [dict keys $layers_used] {expr {$layer in $legal_layers ? [continue] : $layer}}]
verdict [expr {![llength $bad_layers]}] "$signal_pins signal pins on [dict keys $layers_used]"

foreach {pattern side} $sides {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [regsub {\[\d+\]$} [$bterm getName] ""]] && [side_of [$bterm getName]] eq $side} {
      incr count
    }
  }
  verdict [expr {$count > 0}] "$pattern on the $side edge ($count pins)"
}

lassign [pin_box clk] x0 y0 x1 y1
set clock_offset [um [expr {abs(($x0 + $x1) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
verdict [expr {$clock_offset < 2.0}] [format "clk %.2f um from the middle of the south edge" $clock_offset]

for {set port 0} {$port < 2} {incr port} {
  set half [expr {$port == 0 ? "west" : "east"}]
  set wrong 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^inj_(valid|credit|flit)\[(\d+)\]$} $name -> field index]} {
      continue
    }
    set owner [expr {$field eq "flit" ? $index / 128 : $index}]
    if {$owner != $port} {
      continue
    }
    lassign [pin_box $name] x0
    if {($x0 < [$die xMax] / 2) != ($port == 0)} {
      incr wrong
    }
  }
  verdict [expr {$wrong == 0}] "inject port $port in the $half half of the north edge ($wrong outside)"
}

# East pins level with their west partners
set unmatched {}
set pairs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(east_|cfg_out_)} $name]} {
    continue
  }
  set partner [string map {east_out_ west_in_ east_in_ west_out_ cfg_out_ cfg_in_} $name]
  set east [pin_box $name]
  set west [pin_box $partner]
  incr pairs
  if {![llength $west] || [lindex $east 1] != [lindex $west 1] || [lindex $east 3] != [lindex $west 3]} {
    lappend unmatched $name
  }
}
verdict [expr {![llength $unmatched]}] "$pairs east pins level with their west partners ([llength $unmatched] not: [lrange $unmatched 0 4])"

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq "M6"}] "supply pins on [dict keys $supply_layers]"

# Every cell's supply pins on a supply net of their own kind. Cells that
# placement added are joined only by the flow's later global_connect, so the
# database's own connection rules are applied first and judged with it.
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $unconnected]}] \
  "every cell supply pin on its supply net ([llength $unconnected] not: [lrange $unconnected 0 4])"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chain_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chain_inputs $index
  }
}
set chains [llength $chain_inputs]
verdict [expr {$chains == $planned_chains}] "$chains scan chains, TILE_CHAINS is $planned_chains"

set half [expr {$chains / 2}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set side [expr {$chain < $half ? "north" : "south"}]
  verdict [expr {[side_of "scan_in\[$chain\]"] eq $side && [side_of "scan_out\[$chain\]"] eq $side}] \
    "scan chain $chain pins on the $side edge"
}

set scan_flops [scan_flops "every register"]

set on_chains 0
set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set trace [trace_chain $chain [dict size $scan_flops]]
  dict set traced $chain $trace
  foreach name [dict get $trace flops] {
    dict incr scan_flops $name
  }
  set length [dict get $trace length]
  set end [dict get $trace end]
  incr on_chains $length
  set clock_names [dict get $trace clocks]
  set parity [expr {($length + [dict get $trace inverters]) % 2 ? "odd" : "even"}]
  verdict [expr {$end eq "scan_out\[$chain\]" && $length > 0}] \
    "chain $chain: $length flops and [dict get $trace inverters] inverters from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}], inversion $parity"
  verdict [expr {[llength $clock_names] == 1 && [lindex $clock_names 0] ne ""}] "chain $chain on one clock ($clock_names)"
}
set twice 0
dict for {name visits} $scan_flops {
  if {$visits != 1} {
    incr twice
  }
}
verdict [expr {$twice == 0 && $on_chains == [dict size $scan_flops]}] \
  "every scan flop on exactly one chain ($on_chains stitched of [dict size $scan_flops], $twice not once)"

# A tile chain runs in strips square to its edge through its own quarter of
# the tile, so no hop needs to be longer than half the tile's width; a
# longer one leaves the quarter or crosses the tile.
hop_verdict $traced [expr {[um [$die dx]] / 2.0}] [format "half the tile's width of %.2f um" [um [$die dx]]] \
  [expr {[um [$die dx]] / 4.0}]

finish
