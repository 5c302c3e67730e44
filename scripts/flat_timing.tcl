# ============================================================================
# flat_timing.tcl
# Tile and top timed flat in OpenSTA
# ============================================================================

# Reads both levels' final netlists and extracted parasitics as the sign-off
# runs wrote them, with the tile's SPEF once for each copy, at one corner and
# in one mode. Paths from register to register are judged, those inside a
# tile and those across its edge. Port paths are reported only, since the
# SDC's budgets count from the mean arrival of every register in the flat
# netlist, tiles' included, where the top's own run counts its own.

proc fail {text} {
  puts "FLAT TIMING FAIL: $text"
  exit 1
}

foreach name {CHECK_FLAT_TILE CHECK_FLAT_TOP CHECK_CORNER CHECK_MODE CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set tile_run $::env(CHECK_FLAT_TILE)
set top_run  $::env(CHECK_FLAT_TOP)
set corner   $::env(CHECK_CORNER)
set mode     $::env(CHECK_MODE)
set out      $::env(CHECK_OUT)
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner] || $mode ni {func shift}} {
  fail "unknown corner '$corner' or mode '$mode'"
}
file mkdir $out

set tag [dict get $tags $corner]
set files [list $tile_run/layout/final.v $top_run/layout/final.v \
  $tile_run/parasitics/$tag.spef $top_run/parasitics/$tag.spef constraints/top_$mode.sdc]
foreach file $files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${tag}_nldm_*.lib*]
set libraries [lsearch -all -inline -not $libraries *FAKE*]
if {[llength $libraries] < 15} {
  fail "found [llength $libraries] Liberty files at $tag"
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $tile_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design xbar_top

set tiles [get_cells -filter "ref_name == xbar_tile" *]
if {[llength $tiles] != 8} {
  fail "found [llength $tiles] tile instances, expected 8"
}
read_spef $top_run/parasitics/$tag.spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_run/parasitics/$tag.spef
}

# Slack is read and printed in ps.
set_cmd_units -time ps
set ::clock_tree_built 1
read_sdc constraints/top_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set registers [all_registers]
set report [open $out/flat_${mode}_${corner}.txt w]
set verdict PASS
foreach side {max min} {
  set paths [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    fail "no register-to-register path found for $side"
  }
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  set worst_all [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set what [expr {$side eq "max" ? "setup" : "hold"}]
  puts $report [format "%-6s %-8s %-5s register to register %8.1f ps, any path %8.1f ps" \
    $mode $corner $what $slack $worst_all]
  if {$slack < 0} {
    set verdict FAIL
  }
}
puts $report ""
close $report
report_checks -from $registers -to $registers -path_delay max -group_path_count 3 -digits 1 \
  >> $out/flat_${mode}_${corner}.txt
report_checks -from $registers -to $registers -path_delay min -group_path_count 3 -digits 1 \
  >> $out/flat_${mode}_${corner}.txt

set handle [open $out/flat_${mode}_${corner}.txt]
puts [join [lrange [split [read $handle] \n] 0 1] \n]
close $handle
puts "FLAT TIMING $verdict: $mode at $corner"
if {$verdict ne "PASS"} {
  exit 1
}
