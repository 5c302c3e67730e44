# ============================================================================
# flat_load.tcl
# Flat top and tiles loaded under the top's constraints
# ============================================================================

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
set constraints constraints/top_$mode.sdc
set files [list $tile_run/layout/final.v $top_run/layout/final.v \
  $tile_run/parasitics/$tag.spef $top_run/parasitics/$tag.spef $constraints]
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
# The sign-off runs read their own copy of the sequential libraries, in
# which a CLK to GCLK arc of each clock gate has no 'when'. With the kit's
# files OpenSTA drops the gates' rising edge while scan_en is 1, and the
# registers behind them go untimed in shift mode, so the top's copies are
# read wherever they exist.
foreach library $libraries {
  set copy $top_run/liberty[regsub {\.gz$} $library {}]
  if {[file readable $copy]} {
    set library $copy
  }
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

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
set tile_prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
set references {}

proc inside_tile {pin} {
  set name [get_full_name $pin]
  foreach prefix $::tile_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc own_registers {latencies} {
  dict map {clock pins} $latencies {
    dict filter $pins script {pin corners} { expr {![inside_tile $pin]} }
  }
}

proc mean_of {pins} {
  set sum 0.0
  dict for {pin corners} $pins {
    set sum [expr {$sum + [lindex $corners 1]}]
  }
  expr {[sta::time_sta_ui $sum] / [dict size $pins]}
}

# at_mean_arrival of /opt/signoff/sdc.tcl, choosing among the top's own
# registers. Its latency table is swapped for the same table without the
# tiles' registers while it runs, so that the mean and the choice are its own.
proc own_mean_arrival {clock} {
  global every_latency own_latency references
  unset -nocomplain every_latency own_latency
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set ::every_latency [all_latencies $skip]
    set ::own_latency [own_registers $::every_latency]
  }
  set failed [catch {at_mean_arrival $clock} words]
  rename ::clock_arrival::latencies {}
  rename ::clock_arrival::all_latencies ::clock_arrival::latencies
  if {$failed} {
    fail "at_mean_arrival $clock: $words"
  }
  if {[lindex $words 2] ne "-reference_pin" || ![dict exists $own_latency $clock]} {
    fail "$clock reaches none of the top's registers through a propagated tree"
  }

  set pin [lindex $words 3]
  dict set references $clock [list \
    [dict size [dict get $own_latency $clock]] [mean_of [dict get $own_latency $clock]] [get_full_name $pin] \
    [sta::time_sta_ui [lindex [dict get $every_latency $clock $pin] 1]] \
    [dict size [dict get $every_latency $clock]] [mean_of [dict get $every_latency $clock]]]
  return $words
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set handle [open $constraints]
set text [read $handle]
close $handle
set calls [regsub -all {\[at_mean_arrival\M} $text {[own_mean_arrival} text]
if {!$calls} {
  fail "$constraints calls at_mean_arrival nowhere"
}
set copy $out/flat_${mode}_${corner}.sdc
set handle [open $copy w]
puts -nonewline $handle $text
close $handle

# Slack is read and printed in ps.
set_cmd_units -time ps
set ::clock_tree_built 1
if {[catch {read_sdc $copy} message]} {
  fail "$copy: $message"
}
set_propagated_clock [all_clocks]
if {![dict size $references]} {
  fail "$copy took no reference register"
}

# Every register clocked
set clocked {}
dict for {clock pins} $every_latency {
  dict for {pin corners} $pins {
    dict set clocked $pin 1
  }
}
set register_pins [llength [all_registers -clock_pins]]
if {[dict size $clocked] != $register_pins} {
  fail "[expr {$register_pins - [dict size $clocked]}] of $register_pins registers see no active clock edge"
}
