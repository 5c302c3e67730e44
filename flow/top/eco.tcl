# ============================================================================
# eco.tcl
# Post-route repair of the top on extracted parasitics
# ============================================================================

# The global-route repair works on estimated wires, and after detailed
# routing the clock arrivals move by tens of ps: ports fed straight into the
# tiles then missed hold by up to 26 ps at FF. This stage extracts the routed
# top, repairs slew and hold on the extracted parasitics, and routes the
# top again on the updated global routes (eco_route.tcl, in sessions of its
# own). It reads the route stage's filled database and writes the repaired
# one, which the route reads, so a rerun starts from the same database.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The routed top was extracted in a session of its own (eco_extract.tcl).
# The parasitics are read before the constraints, as sign-off reads them:
# the SDC chooses the ports' reference register from the clock arrivals
# when it is sourced, and sourced first it chose from arrivals without the
# wires' parasitics. In the first release run of 1.1 the register that this
# stage used stood 13.0 ps from the one nearest the mean at FF, against 3.3
# to 4.0 ps in the global routes of the trunk record's runs 4 and 6, whose
# register was chosen on estimated wires; that the order caused the
# difference is read from the script, not measured.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# The port delays are measured again from the routed trees, as sign-off
# measures them.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

report_state "Before the repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every instance is recorded, so that only the cells that the repair adds or
# resizes are legalized.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $cells
}

remove_fillers
global_route -start_incremental
set cells_before [snapshot]

# Slew: the driver of each net with a pin over the limit takes the next
# size of its own family and threshold voltage, by database edit, for the
# same reason as the hold pads below. A driver already at its largest size,
# or a register, is reported and left.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
proc next_size {master} {
  if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> family size fast suffix]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach candidate [[$master getLib] getMasters] {
    if {[regexp {^([A-Z0-9]+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$candidate getName] -> other other_size other_fast other_suffix]
        && $other eq $family && $other_suffix eq $suffix && $other_size > $size
        && ($best eq "" || $other_size < $best_size)} {
      set best $candidate
      set best_size $other_size
    }
  }
  return $best
}
set upsized 0
set left {}
for {set round 0} {$round < 4} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      dict set left $name 1
      continue
    }
    set bigger [next_size [$inst getMaster]]
    if {$bigger eq ""} {
      dict set left $name 1
      continue
    }
    $inst swapMaster $bigger
    incr changed
  }
  incr upsized $changed
  utl::info FLW 994 "ECO slew round $round: $changed drivers upsized"
  if {$changed == 0} {
    break
  }
}
utl::info FLW 995 "ECO slew: $upsized drivers upsized, [dict size $left] left at their largest size or registers"

# Clock pins with a slow edge. In the top's sign-off on the build of
# 102072e one register clock pin broke the specification's 60 ps at TT:
# g_tile[0].u_tile_reset/rst_n_out, 64.8 ps at TT and 68.2 ps at SS, with
# u_west_reset/rst_n_out on the same net at 58.2 and 61.9 ps; every other
# register clock pin stayed under 32 ps at SS. Both hang on one leaf
# repeater of the route stage (clk_leaf_repeater_1) through 14.4 fF of
# wire, from 37 um above them and 31 to 57 um to the side, so the edge is
# slowed by the wire and not by the driver, a BUFx12f. Each buffer that
# drives a register clock pin over 40 ps at SS therefore moves to the
# middle of its loads' pins, which puts the long wire on its input, where no
# register reads the edge; the hold pads below see its loads' new clock.
# Tile clock pins and the trunk's buffers, which carry the double
# spacing, are left as they are.
set ::clock_slew_keep 40.0
proc slow_clock_drivers {} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::clock_slew_keep
        || [[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]
          && [[[sta::sta_to_db_pin $driver] getNet] getNonDefaultRule] eq "NULL"} {
        dict lappend drivers [$inst getName] [get_full_name $pin]
      }
    }
  }
  return $drivers
}
# The free place for a cell nearest to (x, y): rows within 10 rows of y, the
# gaps between the placed cells of each row, two sites kept free on each
# side. Returns {x y orientation}, or "" when no gap lies within 20 um.
proc free_place {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    if {abs($row_y - $y) > 10 * $height} {
      continue
    }
    set row_box [$row getBBox]
    set spans {}
    foreach other [$block getInsts] {
      if {$other eq $inst} {
        continue
      }
      set box [$other getBBox]
      if {[$box yMax] > $row_y && [$box yMin] < $row_y + $height
          && [$box xMax] > $x - 30000 && [$box xMin] < $x + 30000} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set left [$row_box xMin]
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    foreach span $spans {
      lassign $span start end
      set low [expr {$left + 2 * $site}]
      set high [expr {$start - 2 * $site - $width}]
      if {$high >= $low} {
        set want [expr {min(max($x - $width / 2, $low), $high)}]
        set want [expr {$row_x + int(ceil(double($want - $row_x) / $site)) * $site}]
        if {$want > $high} {
          set want [expr {$want - $site}]
        }
        if {$want >= $low} {
          set distance [expr {abs($want + $width / 2 - $x) + abs($row_y - $y)}]
          if {$distance <= 20000 && ($best eq "" || $distance < $best_distance)} {
            set best [list $want $row_y [$row getOrient]]
            set best_distance $distance
          }
        }
      }
      set left [expr {max($left, $end)}]
    }
  }
  return $best
}
set moved 0
dict for {name pins} [slow_clock_drivers] {
  set inst [$block findInst $name]
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq ""} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found px py
      if {$found} {
        incr x $px
        incr y $py
        incr count
      }
    }
  }
  if {$count == 0} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {$x / $count - ([$box xMax] - [$box xMin]) / 2}]
  set cy [expr {$y / $count - ([$box yMax] - [$box yMin]) / 2}]
  utl::info FLW 893 [format "clock slew: %s moves from (%.1f, %.1f) to (%.1f, %.1f) um, the middle of its %d loads, for %s" \
    $name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] \
    $count [join $pins {, }]]
  # The new place is the free gap nearest to that point, on the site grid of
  # a row and in its orientation, with two sites kept free on each side:
  # the legaliser left a moved cell off its sites (DPL-0006), and on a site
  # over a locked cell (DPL-0005), in the first two runs of this step.
  set place [free_place $inst [expr {$x / $count}] $cy]
  if {$place eq ""} {
    utl::warn FLW 896 "clock slew: no free place for $name near its loads, it stays"
    continue
  }
  lassign $place px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  utl::info FLW 897 [format "clock slew: %s placed at (%.3f, %.3f) um" $name [expr {$px / 1000.0}] [expr {$py / 1000.0}]]
  incr moved
}
utl::info FLW 894 "clock slew: $moved drivers of register clock pins over $::clock_slew_keep ps at SS moved"

# The resizer's repairs crashed in two of three sessions on the extracted
# parasitics (SIGSEGV in the hold repair, SIGABRT in the slew repair), so
# the last hold misses are padded by database edits (hold_pads.tcl), in up
# to four rounds on the same extraction.
source [file join [file dirname [info script]] hold_pads.tcl]

# An endpoint without the setup for a pad in front of it may still take
# one further up its hold path, in front of an input pin that keeps the
# setup. In trial run 6 of the trunk rebuild record two error bits of the
# register block, captured by aclk from clk registers, kept -1.2 ps of hold
# at FF after this stage: their D pins also end the register block's write
# path, which leaves them too little setup for a pad. Each endpoint still
# under its margin takes one pad in front of the latest input pin of its
# hold path, short of the endpoint, that keeps 60 ps of setup at SS and
# belongs to no register or clock net.
proc path_pad_round {prefix margin port_margin} {
  set misses [hold_misses $margin $port_margin points]
  set added 0
  set padded {}
  foreach names $misses {
    foreach name [lreverse [lrange $names 1 end-1]] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isSequential]
          || [[$iterm getInst] isBlock] || [$iterm getNet] eq "NULL"
          || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      if {[get_property $pin slack_max] < 60} {
        continue
      }
      if {![dict exists $padded $name]} {
        insert_pad [$iterm getNet] [list $iterm] ${prefix}_[incr ::pad_count]
        dict set padded $name 1
        incr added
      }
      break
    }
  }
  utl::info FLW 984 "[llength $misses] endpoints under their margin, $added pads further up their paths"
  return $added
}

# The grades choose a pad by its endpoint's setup before the pad, for the
# pad's delay at a small load. In front of a tile pin the pad drives the
# pin's 4 to 5 fF, and its slow output edge raises the tile's setup figure,
# which its view gives as a table over the data slew. In release 1.1 run 3
# an HB2xp67 of this stage in front of tile 1's cpl_tag[7] took 71.9 ps
# with a 78 ps edge, and the port path missed setup by 4.8 ps at SS in
# sign-off; in the sign-off's timer on the same database, the pad read
# -1.1 ps on unrouted wires, and an HB1xp67 there +18.3 ps unrouted,
# +14.5 ps routed, with 31.1 ps of hold at FF. So each pad of a round is
# timed with the pad in, on its unrouted wires, and steps down the grades
# until its path keeps 10 ps of setup, 3.8 ps more than the route took
# from that pad; an endpoint that a weaker pad leaves under its hold margin
# is padded again in the next round.
set ::pad_steps {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set ::pad_setup_keep 10.0
proc step_down_pads {first last} {
  set block [ord::get_db_block]
  set stepped 0
  set short {}
  for {set index $first} {$index <= $last} {incr index} {
    foreach prefix {hold_pad hold_path_pad} {
      set inst [$block findInst ${prefix}_$index]
      if {$inst eq "NULL"} {
        continue
      }
      set step [lsearch -exact $::pad_steps [[$inst getMaster] getName]]
      while {[get_property [get_pins ${prefix}_$index/Y] slack_max] < $::pad_setup_keep
             && $step >= 0 && $step < [llength $::pad_steps] - 1} {
        incr step
        $inst swapMaster [[ord::get_db] findMaster [lindex $::pad_steps $step]]
        incr stepped
      }
      set slack [get_property [get_pins ${prefix}_$index/Y] slack_max]
      if {$slack < $::pad_setup_keep} {
        lappend short [format "%s_%d (%.1f ps)" $prefix $index $slack]
      }
    }
  }
  utl::info FLW 998 "pads $first to $last: $stepped steps down, [llength $short] keep less than $::pad_setup_keep ps of setup at SS: [join $short {, }]"
}

set hold_margin $::env(HOLD_SLACK_MARGIN)
# The ports take 1 ps more than their measured margin: on the build of
# 102072e this stage padded the port paths to their margin of 8.4 ps at FF,
# and sign-off read inj_valid[9] into tile 4 at +7.1 ps and
# flt_credit[5] into tile 5 at +7.3 ps, under release 1.1's +7.9 ps.
set port_margin [expr {[port_margin $hold_margin] + 1.0}]
for {set round 0} {$round < 4} {incr round} {
  set first [expr {$::pad_count + 1}]
  set added [pad_round hold_pad $hold_margin $port_margin]
  if {$added == 0} {
    set added [path_pad_round hold_path_pad $hold_margin $port_margin]
  }
  if {$added > 0} {
    step_down_pads $first $::pad_count
  }
  utl::info FLW 991 "ECO hold round $round: $added delay cells"
  if {$added == 0} {
    break
  }
}

# Cells that kept their master stay where they are.
# ----------------------------------------------------------------------------
# Setup kept by the delay cells of earlier stages
# ----------------------------------------------------------------------------
# On the tile views of release 1.2 the top's sign-off on the build of
# 0fbfcc9 read -0.8 ps of setup at SS, and 18 endpoints under 11 ps (the
# release target is release 1.1's +11.0 ps). Of the 61 endpoints under
# 16 ps, 57 passed through delay cells that the global-route stage had put
# on the link inputs (one HB4xp67 on each west link bit, two in series on
# each east one) or through this flow's hold pads on the ports into the
# tiles, and the same endpoints kept 42 to 73 ps of hold at FF (link inputs)
# and 23 to 35 ps (ports into the tiles): the cells were stronger than the
# hold that they were put in for. The other 4 were the express valid into
# the east end's FIFO clock gates, whose driver, an INVx2 at the middle
# register, drove 35 fF with 157 ps of slew. So each delay cell whose
# output keeps less than the setup below steps down a grade at a time, and
# goes back a grade if its own hold slack at either corner falls under the
# ports' hold margin; then a driver on the worst path of an endpoint still
# under it, with more than 100 ps of output slew, takes the next size up,
# which is undone if the endpoint's hold falls under the margin or its setup
# gets no better. The 16 ps are the target's 11 ps and 5 ps for this
# stage's estimate, which read 3.1 ps more setup than sign-off on 0fbfcc9's
# build (+2.3 ps against -0.8 ps).
set ::setup_keep 16.0
set ::delay_steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
proc delay_step {master} {
  if {![regexp {^(HB[1-4]xp67|BUFx2)_(ASAP7_75t_\w+)$} [$master getName] -> family suffix]} {
    return [list -1 ""]
  }
  return [list [lsearch -exact $::delay_steps $family] $suffix]
}
proc step_down_delay_cells {floor} {
  set stepped 0
  set cells 0
  set back 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    lassign [delay_step [$inst getMaster]] step suffix
    if {$step < 0} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/Y]
    if {$pin eq "" || [get_property $pin slack_max] >= $::setup_keep} {
      continue
    }
    incr cells
    while {$step < [llength $::delay_steps] - 1 && [get_property $pin slack_max] < $::setup_keep} {
      set previous [$inst getMaster]
      set weaker [[ord::get_db] findMaster [lindex $::delay_steps [expr {$step + 1}]]_$suffix]
      if {$weaker eq "NULL"} {
        break
      }
      $inst swapMaster $weaker
      if {[get_property $pin slack_min] < $floor} {
        $inst swapMaster $previous
        incr back
        break
      }
      incr step
      incr stepped
    }
  }
  utl::info FLW 880 "setup: $cells delay cells under $::setup_keep ps of setup, $stepped grade steps down, $back steps undone for hold"
}
proc slow_drivers {floor} {
  # The paths are read whole first, since a path found earlier does not
  # outlive later timing queries.
  set found {}
  foreach path [find_timing_paths -path_delay max -slack_max $::setup_keep \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set names {}
    set data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {$name eq $start} {
        set data 1
      } elseif {$data && [get_property $pin direction] eq "output"
                && [get_property $pin slew_max] > 100.0} {
        lappend names $name
      }
    }
    lappend found [get_full_name [get_property $path endpoint]] $names
  }
  set upsized 0
  set undone 0
  foreach {end_name names} $found {
    set end [get_pins $end_name]
    foreach name $names {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
          || [string match hold* [$inst getName]] || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set bigger [next_size [$inst getMaster]]
      if {$bigger eq ""} {
        continue
      }
      set before [get_property $end slack_max]
      set previous [$inst getMaster]
      $inst swapMaster $bigger
      if {[get_property $end slack_min] < $floor || [get_property $end slack_max] <= $before} {
        $inst swapMaster $previous
        incr undone
      } else {
        incr upsized
      }
    }
  }
  utl::info FLW 881 "setup: [expr {[llength $found] / 2}] endpoints under $::setup_keep ps after the delay cells,\
 $upsized drivers over 100 ps of slew upsized, $undone undone"
}
report_state "Before the setup steps"
step_down_delay_cells $port_margin
slow_drivers $port_margin
report_state "After the setup steps"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set cells_after [snapshot]
set changed_cells 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed_cells
  }
}
utl::info FLW 990 "ECO: $changed_cells cells added, resized or moved"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Only the nets of the cells that the repair added, resized or moved are
# routed again, on the incremental global routes; the rest keep their
# wires. Release 1.0's stage kept every wire, the changed nets' included,
# and the detailed router reported 396,546 violations a fifth of the way
# through its first pass, so it routed every signal net again (39 minutes).
# A repair of more than 500 cells still does that.
global_route -end_incremental -allow_congestion
set changed_nets {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
if {$changed_cells > 500} {
  set destroyed [destroy_wires [signal_nets]]
} else {
  set destroyed [destroy_wires [dict values $changed_nets]]
}
utl::info FLW 989 "ECO: $destroyed nets to route again, [dict size $changed_nets] of them on changed cells"

# The clk trunk's nets keep the wires of the route stage, whose detailed
# route made them with the trunk's double spacing and ended with no
# violation. Read back in this stage, the same wires broke the double
# spacing to the M2 rails at 37 places beside the trunk buffers' pins
# (release 1.2's first release run; on the one measured, a pin-access via
# 0.027 um from its rail, where the double spacing asks 0.036 um and the
# kit's rule 0.018 um), in a route of the changed nets and in one of every
# net alike, and the router ended both with those 37 and 11 other
# violations left. The trunk's nets therefore lose the rule in this stage:
# their wires stay as routed, and a net that the router must touch again is
# routed at plain spacing. Release 1.1's stage had moved one such via by a
# track and kept the double spacing.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend trunk_nets $net
  }
}
utl::info FLW 890 "ECO: [llength $trunk_nets] trunk nets keep their wires and lose the double spacing"

# The route runs in sessions of its own (eco_route.tcl) from the database
# written here, so that a route that the router stops leaves nothing to the
# next one. The global routes of the changed nets are in the database, and
# the trunk's nets are named in a file, since they have lost their rule.
set handle [open $::env(RESULTS_DIR)/5_4_eco_trunk.txt w]
foreach net $trunk_nets {
  puts $handle [$net getName]
}
close $handle
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
