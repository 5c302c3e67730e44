# ============================================================================
# eco.tcl
# Post-route repair of the top on extracted parasitics
# ============================================================================

# The global-route repair works on estimated wires, and after detailed
# routing the clock arrivals move by tens of ps: ports fed straight into the
# tiles then missed hold by up to 26 ps at FF. This stage extracts the routed
# top, repairs slew and hold on the extracted parasitics, and routes the
# top again on the updated global routes. It reads the route stage's filled
# database and writes its own, which the final stage reads, so a rerun
# starts from the same database.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The port delays are measured again from the routed trees, as sign-off
# measures them.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
extract_and_read 5_4_eco_before

proc report_state {title} {
  puts "$title"
  foreach corner {slow fast} {
    puts [format "  %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  tns %8.1f ps" $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
  }
  puts [format "  slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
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

# The resizer's repairs crashed in two of three sessions on the extracted
# parasitics (SIGSEGV in the hold repair, SIGABRT in the slew repair), and
# the hold repair stopped on the first port fed straight into a tile for its
# whole run (RSZ-0064), though that path has 106 ps of setup to spare at SS.
# Each hold miss is padded instead with a delay cell in front of its
# endpoint, one a round, put in by database edits, while setup keeps 60 ps
# in hand for the cell's own delay at SS.
set hold_margin $::env(HOLD_SLACK_MARGIN)

# With both corners loaded, the port budgets count from the register
# nearest the mean at both corners together. Sign-off loads one corner at a
# time and counts from the register nearest the mean at that corner, which
# at FF read the ports into the tiles 10.5 ps worse than this stage did.
# The difference at the fast corner is added to the margin of every path
# from an input port.
proc reference_offset {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $corner]
  set nearest ""
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      set time [dict get $corners $corner]
      if {$nearest eq "" || abs($time - $mean) < abs($nearest - $mean)} {
        set nearest $time
      }
    }
  }
  set chosen ""
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set chosen $::clock_arrival::chosen($key)
  }
  if {$chosen eq "" || ![dict exists $pins $chosen $corner]} {
    utl::error FLW 992 "no reference register of $name found at $corner"
  }
  return [expr {([dict get $pins $chosen $corner] - $nearest) * 1e12}]
}
set port_offset 0.0
foreach clock {clk aclk} {
  set offset [reference_offset $clock fast]
  utl::info FLW 993 [format "%s: the ports' reference register stands %.1f ps from the one nearest the mean at FF" $clock $offset]
  set port_offset [expr {max($port_offset, $offset)}]
}
set port_margin [expr {$hold_margin + $port_offset}]

set delay_master [[ord::get_db] findMaster HB2xp67_ASAP7_75t_L]
set padded 0
proc pad_endpoint {iterm name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $::delay_master $name]
  set box [$iterm getBBox]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  set padded_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $padded_net
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $padded_net
}
for {set round 0} {$round < 4} {incr round} {
  # Setup is read only once the path list is done with, since a query of
  # another kind frees the paths.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $port_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set margin $hold_margin
    if {[get_ports -quiet [get_full_name [get_property $path startpoint]]] ne ""} {
      set margin $port_margin
    }
    if {[get_property $path slack] < $margin} {
      lappend endpoints [get_property $path endpoint]
    }
  }
  set pins {}
  foreach pin $endpoints {
    if {[get_property $pin slack_max] >= 60} {
      lappend pins [sta::sta_to_db_pin $pin]
    }
  }
  set added 0
  foreach iterm $pins {
    if {$iterm ne "NULL"} {
      pad_endpoint $iterm hold_pad_[incr padded]
      incr added
    }
  }
  utl::info FLW 991 "ECO hold round $round: $added delay cells in front of endpoints"
  if {$added == 0} {
    break
  }
}

# Cells that kept their master stay where they are.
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
# Every signal wire is routed again on the incremental global routes. The
# detailed router left with the old wires in place reported 396,546
# violations a fifth of the way through its first pass.
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the detailed
# router's patches: written after it, the stage's database broke 27,699
# minimum-area rules and lost 3 shapes from the GDS in sign-off.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

extract_and_read 5_4_eco_after
report_state "After the repair"
