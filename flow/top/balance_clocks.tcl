# ============================================================================
# balance_clocks.tcl
# Delay at clock gates and at the aclk root after the tree
# ============================================================================

# The tree builder puts the clock gates on one tree with the tiles' clock
# pins, so the gated registers come earlier than the ungated ones, and it
# leaves the tiles' own registers earlier than the top's. Its aclk tree is
# built on its own and is much shorter than the clk tree, while the register
# block's crossings are timed as synchronous paths. All three are evened out
# here with chains of small buffers, in rounds measured at the slow corner
# the way the SDC measures the mean arrival:
#  - each gate's registers are brought to the mean of the ungated registers
#    of the same clock within 100 um;
#  - each tile's registers, its pin plus the insertion delay of its view,
#    are brought to the mean of the top's clk registers;
#  - the aclk registers are brought to the mean of the clk registers of the
#    west end.

# The mean arrival is measured with the procedures that the SDC reads.
source /opt/signoff/sdc.tcl

set ::balance_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_step 18.0

# Latency of every register at the slow corner in ps, by instance
proc clock_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $found
}

# Latency of each tile's clock pin at the slow corner in ps, by instance
proc tile_arrivals {} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == xbar_tile" *] -filter "name == clk"] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set found [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $times clk slow] * 1e12}]
  }
  return $found
}

# The tile's insertion delay in its slow view, mean of the shortest and the
# longest clock path
proc view_insertion {} {
  set handle [open $::env(TOP_TILE_VIEWS)/xbar_tile_ss.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 973 "no ${kind}_clock_tree_path in the tile's slow view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 976 "net [$net getName] has no driver"
}

proc x_of {inst} {
  return [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
}

# Registers below a net, through the tree's buffers and inverters
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_below [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Mean latency of the registers that have one
proc mean_arrival {arrivals insts} {
  set total 0.0
  set count 0
  foreach inst $insts {
    if {[dict exists $arrivals $inst]} {
      set total [expr {$total + [dict get $arrivals $inst]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 977 "none of [llength $insts] registers has a clock latency"
  }
  return [expr {$total / $count}]
}

# A chain of count buffers put in front of the given loads of a net
proc delay_chain {name net loads count near} {
  set block [ord::get_db_block]
  lassign [$near getLocation] x y
  set driven $net
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $::balance_cell ${name}_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_net_$i]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $next
    set driven $next
  }
  foreach load $loads {
    $load disconnect
    $load connect $driven
  }
}

# ----------------------------------------------------------------------------
# Gates and their registers
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {[llength $registers]} {
      dict set gates $inst $registers
      foreach register $registers {
        dict set gated $register 1
      }
    }
  }
}

# Ungated registers of each clock, with their x
set clock_of {}
foreach clock {clk aclk} {
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set clock_of $inst $clock
  }
}
set tile_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    if {$tile_west eq "" || $x < $tile_west} {
      set tile_west $x
    }
  }
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
set insertion [view_insertion]
utl::info FLW 974 [format "tile insertion delay in the slow view %.1f ps" $insertion]

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set arrivals [clock_arrivals]
  set added 0
  set chains 0

  # clock gates
  dict for {gate registers} $gates {
    set clock [dict get $clock_of [lindex $registers 0]]
    set near {}
    dict for {inst name} $clock_of {
      if {$name eq $clock && ![dict exists $gated $inst] && abs([x_of $inst] - [x_of $gate]) < 100} {
        lappend near $inst
      }
    }
    if {![llength $near]} {
      continue
    }
    set gap [expr {[mean_arrival $arrivals $near] - [mean_arrival $arrivals $registers]}]
    set count [expr {int(round($gap / $balance_step))}]
    if {$count > 0} {
      set clock_pin [$gate findITerm CLK]
      delay_chain gate_balance_${round}_[incr chains] [$clock_pin getNet] [list $clock_pin] $count $gate
      incr added $count
      if {$round == 0} {
        utl::info FLW 970 [format "%-48s %6.1f ps early, %d buffers" [$gate getName] $gap $count]
      }
    }
  }

  # tiles against the top's clk registers
  set top_clk {}
  dict for {inst name} $clock_of {
    if {$name eq "clk"} {
      lappend top_clk $inst
    }
  }
  set mean_clk [mean_arrival $arrivals $top_clk]
  set pins [tile_arrivals]
  foreach tile $tiles {
    set gap [expr {$mean_clk - $insertion - [dict get $pins $tile]}]
    set count [expr {int(round($gap / $balance_step))}]
    if {$round == 0} {
      utl::info FLW 975 [format "%-28s %6.1f ps early, %d buffers" [$tile getName] $gap [expr {max(0, $count)}]]
    }
    if {$count > 0} {
      set clock_pin [$tile findITerm clk]
      set leaf [[driver_of [$clock_pin getNet]] getInst]
      delay_chain tile_balance_${round}_[incr chains] [$clock_pin getNet] [list $clock_pin] $count $leaf
      incr added $count
    }
  }

  # aclk against the west end's clk registers
  set west_clk {}
  set all_aclk {}
  dict for {inst name} $clock_of {
    if {$name eq "clk" && [x_of $inst] < $tile_west} {
      lappend west_clk $inst
    } elseif {$name eq "aclk"} {
      lappend all_aclk $inst
    }
  }
  set gap [expr {[mean_arrival $arrivals $west_clk] - [mean_arrival $arrivals $all_aclk]}]
  set count [expr {int(round($gap / $balance_step))}]
  utl::info FLW 971 [format "round %d: aclk %.1f ps early against the west end's clk registers" $round $gap]
  if {$count > 0} {
    set root [[$block findBTerm aclk] getNet]
    set loads [$root getITerms]
    delay_chain aclk_balance_$round $root $loads $count [[lindex $loads 0] getInst]
    incr added $count
  }

  utl::info FLW 972 "round $round: $added balance buffers"
  if {$added == 0} {
    break
  }
}
