# ============================================================================
# clock_leaves.tcl
# Repeaters on the tree builder's long leaf nets
# ============================================================================

# The tree builder hangs a few registers far from the rest on the nearest
# leaf buffer of their tap's tree. In run 4 of the trunk rebuild record the
# reset registers of tile 0 and of the west end sat on the south edge, on a
# leaf whose buffer stood 82 um away, and their clock pins read 62.5 ps of
# slew at TT against sign-off's limit of 60 ps. One more leaf, of the east
# end's registers, reached as far (82 um, 48.6 ps); the trunk's own nets are
# not leaves and stay as they are. Every load of a leaf net further than
# TOP_CLOCK_LEAF_REACH um (x plus y) from its buffer is moved behind a
# repeater of the trunk's cell, placed halfway between the buffer and the
# middle of those loads, so that neither wire is longer than about half.
# The loads then come one cell later; the balance that follows measures
# the group means with them.

proc clock_leaf_repeaters {reach} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set limit  [ord::microns_to_dbu $reach]
  set count  0
  set moved  0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x0 y0
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > $limit} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $x0) / 2}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $y0) / 2}]
    set name clk_leaf_repeater_[incr count]
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set behind [odb::dbNet_create $block ${name}_clk]
    $behind setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $behind
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $behind
    }
    incr moved [llength $far]
    utl::info FLW 985 [format "%s: %d loads of %s beyond %.0f um" $name [llength $far] [$net getName] $reach]
  }
  utl::info FLW 986 "clock leaves: $count repeaters in front of $moved loads"
}

clock_leaf_repeaters $::env(TOP_CLOCK_LEAF_REACH)
