# ============================================================================
# level_figures.tcl
# Utilization, clock insertion delay and skew of one level
# ============================================================================

proc fail {text} {
  puts "LEVEL FIGURES FAIL: $text"
  exit 1
}

foreach name {CHECK_LEVEL CHECK_CORNER CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
set corners {slow SS fast FF}
if {$level ni {tile top} || ![dict exists $corners $corner]} {
  fail "unknown level '$level' or corner '$corner'"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Database from clock tree synthesis on
# ----------------------------------------------------------------------------
set results build/$level/results/asap7/$level/base
if {[info exists ::env(CHECK_LEVEL_ODB)] && $::env(CHECK_LEVEL_ODB) ne ""} {
  set odb_file $::env(CHECK_LEVEL_ODB)
} else {
  set odb_file ""
  set newest 0
  foreach stage {6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts} {
    set file $results/$stage.odb
    if {[file readable $file] && [file mtime $file] > $newest} {
      set odb_file $file
      set newest [file mtime $file]
    }
  }
  if {$odb_file eq ""} {
    fail "$level has no database after clock tree synthesis (4_cts.odb or later in $results)"
  }
}
set stage [file rootname $odb_file]
set sdc_file $stage.sdc
foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Timing at one corner
# ----------------------------------------------------------------------------
read_db $odb_file
set tag [dict get $corners $corner]
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavour {LVT RVT SLVT} {
    set files [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      fail "no single Liberty file for $family $flavour $tag"
    }
    read_liberty [lindex $files 0]
  }
}
if {$level eq "top"} {
  set tile_lib build/tile/views/xbar_tile_[dict get [list slow ss fast ff] $corner].lib
  if {![file readable $tile_lib]} {
    fail "cannot read $tile_lib"
  }
  read_liberty $tile_lib
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set spef_file $stage.spef
if {[file readable $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted"
} else {
  # The tree runs on M4 to M6, so clock wires are estimated on M5 as in the flow.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------
set figures [list utilization_pct [format %.1f $utilization]]
set lines {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered -clock $name] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }

  # Each tile's clock pin, taken with the tile's own mean insertion delay
  set tile_pins {}
  if {$level eq "top"} {
    set tile_figures $out/tile_$corner.txt
    if {![file readable $tile_figures]} {
      fail "no tile figures at this corner ($tile_figures)"
    }
    set handle [open $tile_figures]
    if {![regexp -line "^FIGURE insertion_mean_ps_$name (\\S+)" [read $handle] -> tile_insertion]} {
      set tile_insertion ""
    }
    close $handle
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==xbar_tile" *] -filter "direction==input"] {
      if {[get_property $pin is_clock] && [lsearch [get_name [get_property $pin clocks]] $name] >= 0} {
        if {$tile_insertion eq ""} {
          fail "no tile insertion delay for $name in $tile_figures"
        }
        lappend arrivals [expr {[get_property $pin arrival_max_rise] + $tile_insertion}]
        lappend tile_pins [get_full_name $pin]
      }
    }
  }

  if {![llength $arrivals]} {
    fail "no registers on clock $name"
  }
  set sorted [lsort -real $arrivals]
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend figures \
    insertion_min_ps_$name  [format %.1f $low] \
    insertion_max_ps_$name  [format %.1f $high] \
    insertion_mean_ps_$name [format %.1f $mean] \
    skew_ps_$name           [format %.1f [expr {$high - $low}]]
  lappend lines [format "%-6s %8d %6d %9.1f %9.1f %9.1f %9.1f" $name [llength $arrivals] [llength $tile_pins] \
    $low $high $mean [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Level $level at the $corner corner, $odb_file, parasitics $parasitics"
puts [format "utilization %.1f%% (%.0f um2 of cells, taps included, without fill and decap)" $utilization $cell_area]
puts [format "%-6s %8s %6s %9s %9s %9s %9s" clock sinks tiles min_ps max_ps mean_ps skew_ps]
foreach line $lines {
  puts $line
}
puts "Skew between launch and capture pairs, clock gates included:"
report_clock_skew -setup -digits 1

set handle [open $out/${level}_$corner.txt w]
foreach {name value} $figures {
  puts $handle "FIGURE $name $value"
}
close $handle
puts "LEVEL FIGURES PASS: $level $corner, written to $out/${level}_$corner.txt"
