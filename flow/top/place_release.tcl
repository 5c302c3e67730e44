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

# ----------------------------------------------------------------------------
# Express repeaters at the end units
# ----------------------------------------------------------------------------
# A register in an end unit cannot drive a tile pitch of M6 within the slew
# limit (843 ps at global route), and a span that ends on registers spread
# over an end unit drops to them in a single column at the unit's edge: 77
# wires shared one routing cell of M5 there. Each span into or out of an
# end unit therefore starts or ends on a BUFx12f inside the unit's edge, in
# the cell row and slot of its repeater in the next channel, which mirrors
# that channel. The buffers go in here, after global placement, since a
# fixed column in the units made global placement diverge (GPL-0305), and
# ahead of the scan chains, which edit the netlist in the database and
# leave the resizer's parasitics out of step (EST-0104).
set tiles [tile_row]
set channels [tile_channels]
set halo [ord::microns_to_dbu $::env(TOP_TILE_HALO)]
set west_channel [lindex $channels 0]
set east_channel [lindex $channels end]
set west_edge [expr {[[[lindex $tiles 0 1] getBBox] xMin] - $halo}]
set east_edge [expr {[[[lindex $tiles end 1] getBBox] xMax] + $halo}]

# pins of a net outside the express channel's own cells
proc unit_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![string match *express_repeater* $name] && ![string match $::env(TOP_EXPRESS_STAGE) $name]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set added {source 0 receive 0}
foreach inst [cells_matching {*express_repeater*}] {
  lassign [$inst getLocation] x y
  if {$x >= [lindex $west_channel 0] && $x < [lindex $west_channel 1]} {
    set x [expr {$west_edge - ([lindex $west_channel 1] - $halo) + $x}]
  } elseif {$x >= [lindex $east_channel 0] && $x < [lindex $east_channel 1]} {
    set x [expr {$east_edge + $x - ([lindex $east_channel 0] + $halo)}]
  } else {
    continue
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach pin {A Y} kind {source receive} {
    set net [[$inst findITerm $pin] getNet]
    set pins [unit_pins $net]
    if {[llength $pins] == 0} {
      continue
    }
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    if {$pin eq "A"} {
      set loads [get_pins [[$inst findITerm A] getName]]
    } else {
      set loads [lmap iterm $pins {get_pins [$iterm getName]}]
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name express_repeater_$kind -net_name express_$kind
    dict incr added $kind
  }
}
utl::info FLW 935 [format "express repeaters added inside the end units' edges: %d sending, %d receiving" \
  [dict get $added source] [dict get $added receive]]

# ----------------------------------------------------------------------------
# Scan chains of the top's own registers
# ----------------------------------------------------------------------------
source $::env(TOP_SCAN_STITCH_TCL)
source [file join [file dirname [info script]] scan_order.tcl]

# ----------------------------------------------------------------------------
# Express repeaters
# ----------------------------------------------------------------------------
# Repair may resize the repeaters. Every net between the channel's own
# cells (repeaters and the middle stage) crosses a tile and stays
# dont_touch, so that repair neither removes a repeater (it keeps every
# buffer whose input or output net is dont_touch) nor buffers a net again
# over a tile. Free, the nets between the first channel and an end unit got
# 273 repair buffers in the margins above and below the tiles. The nets
# from an end unit's registers to its sending repeaters, and from its
# receiving repeaters to its registers, stay free for repair, as does a net
# that the chains also take to a scan input, so that repair can mend its
# hold. A repeater left dont_touch stops repair with RSZ-3006 when it
# inserts a buffer ahead of the repeater's input.
set repeaters [cells_matching {*express_repeater*}]
set held {}
foreach inst $repeaters {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set held [$net getName] $net
    }
  }
}

set kept 0
dict for {name net} $held {
  set span [expr {[llength [unit_pins $net]] == 0}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI SE}} {
      set span 0
    }
  }
  if {$span} {
    $net setDoNotTouch 1
    incr kept
  } else {
    $net setDoNotTouch 0
  }
}
utl::info FLW 934 "[llength $repeaters] express repeaters released, $kept of their nets kept dont_touch"
