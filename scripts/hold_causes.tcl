# ============================================================================
# hold_causes.tcl
# Clock arrivals and slack parts of the top's path classes
# ============================================================================

proc fail {text} {
  puts "HOLD CAUSES FAIL: $text"
  exit 1
}

foreach name {CAUSE_ODB CAUSE_CORNER CAUSE_OUT CAUSE_SIGNOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file $::env(CAUSE_ODB)
set corner   $::env(CAUSE_CORNER)
set out      $::env(CAUSE_OUT)
set spef_file [expr {[info exists ::env(CAUSE_SPEF)] ? $::env(CAUSE_SPEF) : ""}]
if {$corner ni {SS FF}} {
  fail "unknown corner '$corner'"
}
set sta_file $::env(CAUSE_SIGNOFF)/$corner/sta.tcl
set constraints constraints/top_func.sdc
set helper /opt/signoff/sdc.tcl
foreach file [concat $odb_file $spef_file $sta_file $constraints $helper] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $out
set stem $out/[file rootname [file tail $odb_file]]_$corner

# ----------------------------------------------------------------------------
# Libraries of the sign-off run at this corner
# ----------------------------------------------------------------------------
source scripts/signoff_libs.tcl
if {[catch {signoff_libraries $sta_file} libs]} {
  fail $libs
}
set tile_lib ""
foreach lib $libs {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  if {[string match *xbar_tile_*.lib $lib]} {
    set tile_lib $lib
  }
}
if {$tile_lib eq ""} {
  fail "$sta_file lists no view of the tile"
}

# Tile insertion, midway between the view's two clock tree paths (rise)
set handle [open $tile_lib]
set text [read $handle]
close $handle
set insertion {}
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    fail "$tile_lib: cannot read ${side}_clock_tree_path"
  }
  lappend insertion $value
}
set tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

# ----------------------------------------------------------------------------
# Design, parasitics and constraints as the sign-off loads them
# ----------------------------------------------------------------------------
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file

proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}

# The SDC picks its reference registers as it is read, so the wires are
# estimated before it too.
if {$spef_file ne ""} {
  read_parasitics $spef_file
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}

source $helper
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
read_sdc $constraints
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asks for arrivals before its set_load, and the timer keeps the
# reduced nets of that first search, so the parasitics are read again.
if {$spef_file ne ""} {
  read_parasitics $spef_file
} else {
  estimate_parasitics -global_routing
}

if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  fail "the session's time unit is not ps ([sta::time_sta_ui 1e-12] for 1 ps)"
}
set ps 1e12

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
set arrivals {}

proc arrival_row {label clock count value {low ""} {high ""}} {
  lappend ::arrivals [list $label $clock $count $value $low $high]
}

proc midway {pin clock {edge rise}} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  if {![dict exists $found $clock]} {
    fail "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {[lindex [dict values [dict get $found $clock]] 0] * $::ps}]
}

foreach clock {clk aclk} {
  set mean($clock) [mean_clock_arrival $clock]
  if {![string is double -strict $mean($clock)] || $mean($clock) == 0.0} {
    fail "no mean arrival of $clock"
  }
}
set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk aclk} {
  arrival_row "top registers, mean" $clock [dict size [dict get $sinks $clock]] $mean($clock)
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [string range $key 0 [expr {[string first , $key] - 1}]]
  set label [string range $key [expr {[string first , $key] + 1}] end]
  arrival_row "reference $label" $clock 1 [midway $::clock_arrival::chosen($key) $clock]
}

# Tiles in row order
set tiles {}
foreach tile [get_cells -filter "ref_name == xbar_tile" *] {
  if {![regexp {g_tile\[(\d+)\]} [get_full_name $tile] -> index]} {
    fail "cannot number tile [get_full_name $tile]"
  }
  lappend tiles [list $index $tile]
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] { lindex $pair 1 }]
if {[llength $tiles] != 8} {
  fail "found [llength $tiles] tiles, not 8"
}

set leads {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set pin [get_pins -of_objects $tile -filter "name == clk"]
  set at_pin [midway $pin clk]
  set tile_mean [expr {$at_pin + $tile_insertion}]
  arrival_row "$name clk pin" clk 1 $at_pin
  arrival_row "$name registers (pin + [format %.1f $tile_insertion])" clk 1 $tile_mean
  arrival_row "$name lead over top mean" clk 1 [expr {$mean(clk) - $tile_mean}]
  lappend leads [expr {$mean(clk) - $tile_mean}]
}

# Registers that the end tiles' link outputs feed
proc fed_registers {tile prefix side} {
  set pins {}
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    if {[string match */${side}_out_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set found {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string match $prefix/* $name]} {
      dict set found [regsub {/[^/]+$} $name {}] 1
    }
  }
  return $found
}
set west_fed [fed_registers [lindex $tiles 0] u_west_end west]
set east_fed [fed_registers [lindex $tiles 7] u_east_end east]
if {![dict size $west_fed] || ![dict size $east_fed]} {
  fail "no link end register is fed by tile 0 or tile 7"
}

proc group_mean {label clock match} {
  set times {}
  dict for {pin corners} [dict get $::sinks $clock] {
    if {[{*}$match [get_full_name $pin]]} {
      lappend times [expr {[lindex [dict values $corners] 0] * $::ps}]
    }
  }
  set count [llength $times]
  if {$count} {
    arrival_row $label $clock $count [expr {[tcl::mathop::+ {*}$times] / $count}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
  }
  return $count
}
proc glob_match {pattern name} { string match $pattern $name }
proc fed_match {fed name} { dict exists $fed [regsub {/[^/]+$} $name {}] }

set groups [list \
  "west end skid (u_west_end/u_skid)"   [list glob_match u_west_end/u_skid/*] \
  "east end skid (u_east_end/u_skid)"   [list glob_match u_east_end/u_skid/*] \
  "west end queue (u_west_end/u_queue)" [list glob_match u_west_end/u_queue/*] \
  "east end queue (u_east_end/u_queue)" [list glob_match u_east_end/u_queue/*] \
  "west end, fed by tile 0 west_out"    [list fed_match $west_fed] \
  "east end, fed by tile 7 east_out"    [list fed_match $east_fed] \
  "load engine (u_load_engine)"         [list glob_match u_load_engine/*] \
  "register block (u_axi_regs)"         [list glob_match u_axi_regs/*]]
foreach {label match} $groups {
  set count 0
  foreach clock {clk aclk} {
    incr count [group_mean $label $clock $match]
  }
  if {!$count} {
    fail "no register in group '$label'"
  }
}

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
set side  [expr {$corner eq "FF" ? "min" : "max"}]
set margin 8.0
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set sign  [expr {$corner eq "FF" ? 1 : -1}]

set tile_in {}
set tile_in_link {}
set tile_in_cfg {}
set tile_out {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    if {$port eq "clk"} continue
    if {[get_property $pin direction] eq "output"} {
      lappend tile_out $pin
      continue
    }
    lappend tile_in $pin
    if {[string match cfg_* $port]} {
      lappend tile_in_cfg $pin
    } elseif {[regexp {^(east|west)_} $port]} {
      lappend tile_in_link $pin
    }
  }
}
set top_regs {}
foreach register [all_registers -edge_triggered] {
  if {[get_property $register ref_name] ne "xbar_tile"} {
    lappend top_regs $register
  }
}

proc inputs {patterns} {
  set found [get_ports -quiet -filter "direction == input" $patterns]
  if {![llength $found]} {
    fail "no input port matches $patterns"
  }
  return $found
}

# quadrant_id is a static strap with its own exceptions, so it is left out.
set data_in [inputs {inj_* cpl_* slc_credit* flt_credit* west_in_* east_in_* west_out_credit east_out_credit
                     s_axi_* aresetn scan_in* rst_n}]
set classes [list \
  "port -> tile"                          [list -from $data_in -to $tile_in] \
  "port inj_* -> top register"            [list -from [inputs {inj_*}] -to $top_regs] \
  "port cpl_*, credits -> top register"   [list -from [inputs {cpl_* slc_credit* flt_credit*}] -to $top_regs] \
  "port link inputs -> top register"      [list -from [inputs {west_in_* east_in_* west_out_credit east_out_credit}] -to $top_regs] \
  "port s_axi_*, aresetn -> top register" [list -from [inputs {s_axi_* aresetn}] -to $top_regs] \
  "port scan_in -> top register"          [list -from [inputs {scan_in*}] -to $top_regs] \
  "port rst_n -> top register"            [list -from [inputs {rst_n}] -to $top_regs] \
  "tile -> port"                          [list -through $tile_out -to [all_outputs]] \
  "tile -> top register"                  [list -through $tile_out -to $top_regs] \
  "top register -> tile"                  [list -from $top_regs -to $tile_in] \
  "tile -> tile, neighbour links"         [list -through $tile_out -to $tile_in_link] \
  "tile -> tile, mask chain cfg_*"        [list -through $tile_out -to $tile_in_cfg] \
  "top register -> port"                  [list -from $top_regs -to [all_outputs]] \
  "top register -> top register"          [list -from $top_regs -to $top_regs]]

# Worst slack of every endpoint under 8 ps, and the class's worst path
proc endpoint_slacks {spec limit} {
  set found {}
  set args [list -path_delay $::side {*}$spec -endpoint_path_count 1 -group_path_count 10000000]
  if {$limit ne ""} {
    lappend args -slack_max $limit
  }
  foreach end [find_timing_paths {*}$args] {
    set slack [expr {[get_property $end slack] * 1.0}]
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack $pin]
    }
  }
  return $found
}

# One path in full_clock_expanded form, read back into its parts
proc path_parts {spec endpoint} {
  set through {}
  foreach {key value} $spec {
    if {$key ne "-to"} {
      lappend through $key $value
    }
  }
  sta::redirect_string_begin
  set code [catch {
    report_checks -path_delay $::side {*}$through -to $endpoint -format full_clock_expanded -digits 3
  } message]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "report_checks to [get_full_name $endpoint]: $message"
  }

  set timed {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$}
  set ends {
    "clock uncertainty" uncertainty "clock reconvergence pessimism" crpr
    "library hold time" library "library setup time" library "library removal time" library
    "library recovery time" library "clock gating hold time" library "clock gating setup time" library
    "output external delay" output
  }
  set parts [dict create uncertainty 0.0 crpr 0.0 library 0.0 output 0.0 input 0.0]
  if {![regexp {Startpoint: (\S+)} $text -> start]} {
    fail "no startpoint in the path to [get_full_name $endpoint]\n$text"
  }
  dict set parts text $text
  dict set parts start $start
  set stage launch
  set previous {}
  set clock_done 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?\d+\.\d+)\s+slack} $line -> value]} {
      dict set parts slack $value
      continue
    }
    if {$stage eq "summary"} continue
    if {[regexp {^\s*(-?\d+\.\d+)\s+data arrival time} $line -> value]} {
      if {$stage ne "launch" || ![dict exists $parts launch_arrival]} {
        fail "unparsed launch side of the path to [get_full_name $endpoint]\n$text"
      }
      dict set parts arrival $value
      set stage capture
      set previous {}
      set clock_done 0
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d+)\s+data required time} $line -> value]} {
      if {$stage ne "capture" || !$clock_done} {
        fail "unparsed capture side of the path to [get_full_name $endpoint]\n$text"
      }
      dict set parts required $value
      set stage summary
      continue
    }
    if {![regexp $timed $line -> incr time mark what]} continue

    if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $what -> clock]} {
      dict set parts ${stage}_clock $clock
      dict set parts ${stage}_edge $time
      set previous [list $time "" ""]
      continue
    }
    if {$what eq "clock source latency"} {
      set previous [list $time "" ""]
      continue
    }
    regexp {^(\S+)} $what -> pin
    if {$stage eq "launch"} {
      if {[dict exists $parts launch_arrival]} continue
      if {$what eq "input external delay"} {
        lassign $previous clock_time clock_pin clock_mark
        dict set parts launch_arrival $clock_time
        dict set parts launch_pin $clock_pin
        dict set parts launch_mark $clock_mark
        dict set parts input $incr
      } elseif {[string first $start/ $pin] == 0} {
        dict set parts launch_arrival $time
        dict set parts launch_pin $pin
        dict set parts launch_mark $mark
      } else {
        set previous [list $time $pin $mark]
      }
      continue
    }
    if {[dict exists $ends $what]} {
      if {!$clock_done} {
        lassign $previous clock_time clock_pin clock_mark
        dict set parts capture_arrival $clock_time
        dict set parts capture_pin $clock_pin
        dict set parts capture_mark $clock_mark
        set clock_done 1
      }
      set key [dict get $ends $what]
      dict set parts $key [expr {[dict get $parts $key] + $incr}]
    } elseif {$clock_done} {
      fail "unparsed line in the path to [get_full_name $endpoint]: $line\n$text"
    } else {
      set previous [list $time $pin $mark]
    }
  }
  foreach key {launch_clock launch_edge launch_arrival arrival capture_clock capture_edge capture_arrival required slack} {
    if {![dict exists $parts $key]} {
      fail "no $key in the path to [get_full_name $endpoint]\n$text"
    }
  }
  foreach key [dict keys $parts] {
    if {$key ni {text start launch_clock launch_pin launch_mark capture_clock capture_pin capture_mark}
        && ![string is double -strict [dict get $parts $key]]} {
      fail "unparsed $key '[dict get $parts $key]' in the path to [get_full_name $endpoint]\n$text"
    }
  }
  return $parts
}

# Latency from the edge, as timed and as the midway (nominal) arrival
proc latency {parts stage} {
  set timed [expr {[dict get $parts ${stage}_arrival] - [dict get $parts ${stage}_edge]}]
  set name [dict get $parts ${stage}_pin]
  if {$name eq ""} {
    return [list $timed $timed]
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "cannot find clock pin $name"
  }
  set edge [expr {[dict get $parts ${stage}_mark] eq "v" ? "fall" : "rise"}]
  return [list [midway $pin [dict get $parts ${stage}_clock] $edge] $timed]
}

set columns {edge launch_nominal capture_nominal derate_less_crpr library uncertainty data_path budget}
set results {}
set worst_residual 0.0
set endpoint_rows {}
foreach {label spec} $classes {
  set all [endpoint_slacks $spec 8]
  set under_zero 0
  set under_margin 0
  foreach {name entry} $all {
    if {[lindex $entry 0] < 0} {
      incr under_zero
    }
    if {[lindex $entry 0] < 8} {
      incr under_margin
    }
  }
  foreach {name entry} $all {
    lappend endpoint_rows [list $label $name [lindex $entry 0]]
  }
  if {![dict size $all]} {
    set all [endpoint_slacks $spec ""]
  }
  if {![dict size $all]} {
    lappend results [list $label 0 0 none]
    continue
  }
  lassign [lindex [lsort -real -index 0 [dict values $all]] 0] slack endpoint

  set parts [path_parts $spec $endpoint]
  lassign [latency $parts launch] launch_nominal launch_timed
  lassign [latency $parts capture] capture_nominal capture_timed
  set data_path [expr {[dict get $parts arrival] - [dict get $parts launch_arrival] - [dict get $parts input]}]
  set share [dict create \
    edge             [expr {$sign * ([dict get $parts launch_edge] - [dict get $parts capture_edge])}] \
    launch_nominal   [expr {$sign * $launch_nominal}] \
    capture_nominal  [expr {-$sign * $capture_nominal}] \
    derate_less_crpr [expr {$sign * (($launch_timed - $launch_nominal) - ($capture_timed - $capture_nominal)
                                      - [dict get $parts crpr])}] \
    library          [expr {-$sign * [dict get $parts library]}] \
    uncertainty      [expr {-$sign * [dict get $parts uncertainty]}] \
    data_path        [expr {$sign * $data_path}] \
    budget           [expr {$sign * ([dict get $parts input] - [dict get $parts output])}]]
  set sum 0.0
  foreach column $columns {
    set sum [expr {$sum + [dict get $share $column]}]
  }
  set residual [expr {[dict get $parts slack] - $sum}]
  set worst_residual [expr {max($worst_residual, abs($residual))}]
  dict set share launch_nominal_ps $launch_nominal
  dict set share launch_timed_ps $launch_timed
  dict set share capture_nominal_ps $capture_nominal
  dict set share capture_timed_ps $capture_timed
  dict set share crpr [dict get $parts crpr]
  dict set share residual $residual
  dict set share slack [dict get $parts slack]
  dict set share start [dict get $parts start]
  dict set share end [get_full_name $endpoint]
  dict set share launch_pin [dict get $parts launch_pin]
  dict set share capture_pin [dict get $parts capture_pin]
  dict set share text [dict get $parts text]
  lappend results [list $label $under_zero $under_margin $share]
}

# ----------------------------------------------------------------------------
# Offsets of the link-input registers
# ----------------------------------------------------------------------------
# For every link-input endpoint under 60 ps, how far ahead of the top mean its
# register's clock must arrive to reach 0 and 8 ps, with slack gained at 1.05
# times the move at FF and lost at 0.95 times at SS.
set clock_pins {}
dict for {pin corners} [dict get $sinks clk] {
  dict set clock_pins [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * $ps}]
}
set link_offsets {}
foreach end [find_timing_paths -path_delay $side \
               -from [inputs {west_in_* east_in_* west_out_credit east_out_credit}] -to $top_regs \
               -endpoint_path_count 1 -group_path_count 10000000 -slack_max 60] {
  set name [get_full_name [get_property $end endpoint]]
  set slack [expr {[get_property $end slack] * 1.0}]
  set clock_pin [regsub {/[^/]+$} $name {}]/CLK
  if {![dict exists $clock_pins $clock_pin]} {
    fail "no clk arrival at $clock_pin"
  }
  set ahead [expr {$mean(clk) - [dict get $clock_pins $clock_pin]}]
  set factor [expr {$corner eq "FF" ? 1.05 : -0.95}]
  lappend link_offsets [list $name $slack $ahead \
    [expr {$ahead - $slack / $factor}] [expr {$ahead + ($margin - $slack) / $factor}]]
}
set link_offsets [lsort -real [expr {$corner eq "FF" ? "-decreasing" : "-increasing"}] -index 3 $link_offsets]

# ----------------------------------------------------------------------------
# Each tile's worst slack and the lead that keeps 8 ps
# ----------------------------------------------------------------------------
# A later tile clock pin costs a path that the tile captures 1.05 times the
# move at FF (late derate) and gains it 0.95 times at SS; a path that the
# tile launches gains 0.95 times at FF and loses 1.05 times at SS. The
# bounds hold for small moves that leave the library times as they are.
proc worst_slack {spec} {
  set worst ""
  foreach end [find_timing_paths -path_delay $::side {*}$spec -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[get_property $end slack] * 1.0}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set tile_rows {}
foreach tile $tiles lead $leads {
  set inputs {}
  set outputs {}
  foreach pin $tile_in {
    if {[string first [get_full_name $tile]/ [get_full_name $pin]] == 0} {
      lappend inputs $pin
    }
  }
  foreach pin $tile_out {
    if {[string first [get_full_name $tile]/ [get_full_name $pin]] == 0} {
      lappend outputs $pin
    }
  }
  set captured [list [worst_slack [list -from $data_in -to $inputs]] [worst_slack [list -from $top_regs -to $inputs]]]
  set launched [list [worst_slack [list -through $outputs -to $top_regs]] [worst_slack [list -through $outputs -to [all_outputs]]]]
  set low ""
  set high ""
  foreach slack $captured kind {port register} {
    if {$slack eq ""} continue
    if {$corner eq "FF"} {
      set bound [expr {$lead - ($slack - $margin) / 1.05}]
      if {$kind eq "port" && ($low eq "" || $bound > $low)} { set low $bound }
    } else {
      set bound [expr {$lead + ($slack - $margin) / 0.95}]
      if {$kind eq "port" && ($high eq "" || $bound < $high)} { set high $bound }
    }
  }
  foreach slack $launched {
    if {$slack eq ""} continue
    if {$corner eq "FF"} {
      set bound [expr {$lead + ($slack - $margin) / 0.95}]
      if {$high eq "" || $bound < $high} { set high $bound }
    } else {
      set bound [expr {$lead - ($slack - $margin) / 1.05}]
      if {$low eq "" || $bound > $low} { set low $bound }
    }
  }
  lappend tile_rows [list [get_full_name $tile] $lead {*}$captured {*}$launched $low $high]
}

# ----------------------------------------------------------------------------
# Table and TSV
# ----------------------------------------------------------------------------
set table [open $stem.txt w]
set tsv [open $stem.tsv w]
puts $table "Hold causes: [file tail $odb_file] at $corner, mode func"
puts $table "  database    $odb_file"
puts $table "  parasitics  [expr {$spef_file eq "" ? "global-route estimate" : $spef_file}]"
puts $table "  libraries   $sta_file"
puts $table ""
puts $table "Clock arrivals, midway between early and late, ps"
puts $table [format "  %-52s %-5s %6s %8s %8s %8s" item clock count arrival earliest latest]
foreach row $arrivals {
  lassign $row label clock count value low high
  set spread [lmap one [list $low $high] { expr {$one eq "" ? "" : [format %.1f $one]} }]
  puts $table [format "  %-52s %-5s %6d %8.1f %8s %8s" $label $clock $count $value {*}$spread]
  puts $tsv [join [list arrival $corner $label $clock $count [format %.2f $value] {*}$spread] \t]
}

puts $table ""
puts $table "Path classes, $check at $corner, ps"
puts $table [format "  %-38s %8s %8s %8s  %s" class "< 0" "< 8" worst "worst path"]
foreach row $results {
  lassign $row label under_zero under_margin share
  if {$share eq "none"} {
    puts $table [format "  %-38s %8s %8s %8s  %s" $label - - - "no path"]
    puts $tsv [join [list class $corner $check $label 0 0 none] \t]
    continue
  }
  puts $table [format "  %-38s %8d %8d %8.1f  %s -> %s" $label $under_zero $under_margin \
    [dict get $share slack] [dict get $share start] [dict get $share end]]
}

puts $table ""
puts $table "Worst $check slack by tile, and the lead over the top mean that keeps $margin ps on port -> tile, tile -> top register and tile -> port, ps"
puts $table [format "  %-18s %7s %12s %12s %12s %12s %9s %9s" tile lead "port>tile" "reg>tile" "tile>reg" "tile>port" "lead min" "lead max"]
foreach row $tile_rows {
  set cells [lmap value [lrange $row 1 end] { expr {$value eq "" ? "-" : [format %.1f $value]} }]
  puts $table [format "  %-18s %7s %12s %12s %12s %12s %9s %9s" [lindex $row 0] {*}$cells]
  puts $tsv [join [list tile $corner $check [lindex $row 0] {*}$cells] \t]
}

puts $table ""
set bound [expr {$corner eq "FF" ? "least lead needed" : "most lead allowed"}]
set pick  [expr {$corner eq "FF" ? "max" : "min"}]
puts $table "Link-input endpoints under 60 ps, and the clock lead over the top mean of their registers, ps"
puts $table [format "  %d endpoints; %s for 0 ps: %s; for %.0f ps: %s" [llength $link_offsets] $bound \
  [expr {[llength $link_offsets] ? [format %.1f [lindex $link_offsets 0 3]] : "-"}] $margin \
  [expr {[llength $link_offsets] ? [format %.1f [tcl::mathfunc::$pick {*}[lmap row $link_offsets { lindex $row 4 }]]] : "-"}]]
puts $table [format "  %-60s %8s %8s %10s %10s" endpoint slack lead "for 0" "for $margin"]
foreach row [lrange $link_offsets 0 9] {
  lassign $row name slack ahead zero kept
  puts $table [format "  %-60s %8.1f %8.1f %10.1f %10.1f" $name $slack $ahead $zero $kept]
}
foreach row $link_offsets {
  lassign $row name slack ahead zero kept
  puts $tsv [join [list link $corner $check $name [format %.2f $slack] [format %.2f $ahead] [format %.2f $zero] [format %.2f $kept]] \t]
}

puts $table ""
puts $table "Worst path of each class, shares of the slack, ps"
puts $table "  slack = edge + launch - capture + derate less CRPR - library - uncertainty + data path + budget"
puts $table "  (hold; the signs turn over for setup, so that every share below adds to the slack)"
foreach row $results {
  lassign $row label under_zero under_margin share
  if {$share eq "none"} continue
  puts $table ""
  puts $table "  $label"
  puts $table "    path            [dict get $share start] -> [dict get $share end]"
  puts $table [format "    launch clock    %8.1f nominal %8.1f timed  at %s" \
    [dict get $share launch_nominal_ps] [dict get $share launch_timed_ps] [dict get $share launch_pin]]
  puts $table [format "    capture clock   %8.1f nominal %8.1f timed  at %s" \
    [dict get $share capture_nominal_ps] [dict get $share capture_timed_ps] [dict get $share capture_pin]]
  puts $table [format "    CRPR            %8.1f" [dict get $share crpr]]
  foreach column $columns {
    puts $table [format "    %-15s %8.1f" $column [dict get $share $column]]
  }
  puts $table [format "    %-15s %8.1f" slack [dict get $share slack]]
  puts $table [format "    %-15s %8.2f" residual [dict get $share residual]]
  set fields [list class $corner $check $label $under_zero $under_margin [format %.2f [dict get $share slack]] \
    [dict get $share start] [dict get $share end]]
  foreach column [concat launch_nominal_ps launch_timed_ps capture_nominal_ps capture_timed_ps crpr $columns residual] {
    lappend fields $column=[format %.2f [dict get $share $column]]
  }
  puts $tsv [join $fields \t]
}

puts $table ""
puts $table "Reports of the worst paths"
foreach row $results {
  lassign $row label under_zero under_margin share
  if {$share eq "none"} continue
  puts $table ""
  puts $table "  $label"
  puts $table [dict get $share text]
}
foreach row $endpoint_rows {
  lassign $row label name slack
  puts $tsv [join [list endpoint $corner $check $label $name [format %.2f $slack]] \t]
}
close $table
close $tsv

if {$worst_residual > 0.5} {
  fail [format "shares differ from the slack by %.2f ps" $worst_residual]
}
puts [format "HOLD CAUSES PASS: %s at %s, largest residual %.3f ps" [file tail $odb_file] $corner $worst_residual]
