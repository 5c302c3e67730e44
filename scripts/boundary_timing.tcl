# ============================================================================
# boundary_timing.tcl
# Tile-boundary path classes, flat or on the tile views
# ============================================================================

# The flat side loads the whole block as check-flat does. The view side
# loads the top's sign-off database with the tile views, as the top's
# sign-off run does. The view side times again the worst flat path of each
# class, which it reads from the flat side's table.

proc fail {text} {
  puts "BOUNDARY SESSION FAIL: $text"
  exit 1
}

foreach name {BOUNDARY_SIDE BOUNDARY_TILE BOUNDARY_TOP BOUNDARY_MODE BOUNDARY_CORNER BOUNDARY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side     $::env(BOUNDARY_SIDE)
set tile_run $::env(BOUNDARY_TILE)
set top_run  $::env(BOUNDARY_TOP)
set mode     $::env(BOUNDARY_MODE)
set corner   $::env(BOUNDARY_CORNER)
set out      $::env(BOUNDARY_OUT)
if {$side ni {flat view} || $mode ni {func shift} || $corner ni {SS FF}} {
  fail "unknown side '$side', mode '$mode' or corner '$corner'"
}
file mkdir $out
set stem $out/${side}_${mode}_$corner
set flat_table $out/flat_${mode}_$corner.tsv
file delete -force $stem.tsv
if {$side eq "view" && ![file readable $flat_table]} {
  fail "cannot read $flat_table"
}

# ----------------------------------------------------------------------------
# Flat side
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
  set ::env(CHECK_FLAT_TILE) $tile_run
  set ::env(CHECK_FLAT_TOP)  $top_run
  set ::env(CHECK_CORNER)    [dict get {SS slow FF fast} $corner]
  set ::env(CHECK_MODE)      $mode
  set ::env(CHECK_OUT)       $out
  source scripts/flat_load.tcl
  set corner $::env(BOUNDARY_CORNER)
}

# ----------------------------------------------------------------------------
# View side
# ----------------------------------------------------------------------------
# The libraries are those of the top's sign-off run in this mode and
# corner, the tile's view among them.
if {$side eq "view"} {
  set sta_file $top_run/timing/$mode/$corner/sta.tcl
  set odb_file $top_run/layout/final.odb
  set spef_file $top_run/parasitics/$corner.spef
  set constraints constraints/top_$mode.sdc
  set helper /opt/signoff/sdc.tcl
  foreach file [list $sta_file $odb_file $spef_file $constraints $helper] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }

  source scripts/signoff_libs.tcl
  if {[catch {signoff_libraries $sta_file} libs]} {
    fail $libs
  }
  if {![llength [lsearch -all -inline $libs *xbar_tile_*.lib]]} {
    fail "$sta_file lists no view of the tile"
  }

  suppress_message STA 1212
  foreach lib $libs {
    if {![file readable $lib]} {
      fail "cannot read $lib"
    }
    read_liberty $lib
  }
  read_db $odb_file

  proc read_parasitics {file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef $file
    sta::set_path_divider /
  }
  read_parasitics $spef_file

  source $helper
  set ::clock_tree_built 1
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_MODE) $mode
  if {[catch {read_sdc $constraints} message]} {
    fail "$constraints: $message"
  }
  set_propagated_clock [all_clocks]

  # The sign-off run reads the parasitics again after its constraints.
  read_parasitics $spef_file
  set_cmd_units -time ps
}

# Both sides judge as the sign-off does.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  fail "the session's time unit is not ps"
}

# A script named by BOUNDARY_EDIT alters this side before timing.
if {[info exists ::env(BOUNDARY_EDIT)] && $::env(BOUNDARY_EDIT) ne ""} {
  if {[catch {source $::env(BOUNDARY_EDIT)} message]} {
    fail "$::env(BOUNDARY_EDIT): $message"
  }
}

# ----------------------------------------------------------------------------
# Tiles, their pins and the top's registers
# ----------------------------------------------------------------------------
set tiles [get_cells -filter "ref_name == xbar_tile" *]
if {[llength $tiles] != 8} {
  fail "found [llength $tiles] tile instances, expected 8"
}
set tile_names [lmap tile $tiles { get_full_name $tile }]

proc owner {name} {
  foreach tile $::tile_names {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return ""
}

# Tile pins by role; in the flat netlist these are hierarchical pins.
foreach role {data_in data_out scan_in scan_out} {
  set tile_pins($role) {}
}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    set port [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    if {$port in {clk scan_en}} continue
    if {[string match scan_in* $port]} {
      lappend tile_pins(scan_in) $pin
    } elseif {[string match scan_out* $port]} {
      lappend tile_pins(scan_out) $pin
    } elseif {$direction eq "input"} {
      lappend tile_pins(data_in) $pin
    } else {
      lappend tile_pins(data_out) $pin
    }
  }
}
foreach role {data_in data_out scan_in scan_out} {
  if {![llength $tile_pins($role)]} {
    fail "no tile pin of role $role"
  }
}

set top_registers {}
set tile_registers {}
foreach register [all_registers -edge_triggered] {
  if {[owner [get_full_name $register]] ne "" || [get_property $register ref_name] eq "xbar_tile"} {
    lappend tile_registers $register
  } else {
    lappend top_registers $register
  }
}
if {![llength $top_registers] || ![llength $tile_registers]} {
  fail "no register of the top or of the tiles"
}
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A path into a tile ends inside it on the flat side and at its pin on the
# view side. A wire from one tile straight into the next crosses two
# hierarchical pins in one step, and OpenSTA finds no path for -through
# the one and -through the other, so the flat side starts a hop from the
# tiles' registers instead.
proc into {role} {
  list [expr {$::side eq "flat" ? "-through" : "-to"}] $::tile_pins($role)
}
proc out_of {role} {
  if {$::side eq "flat"} {
    return [list -from $::tile_registers]
  }
  list -through $::tile_pins($role)
}

# Name, whether the class must have paths, and its search. The scan hops
# have no such demand, since the stitch decides which of them exist.
if {$mode eq "func"} {
  set classes [list \
    "tile output -> top register"   1 [list -through $tile_pins(data_out) -to $top_registers] \
    "top register -> tile input"    1 [concat [list -from $top_registers] [into data_in]] \
    "tile -> tile"                  1 [concat [out_of data_out] [into data_in]] \
    "input port -> tile input"      0 [concat [list -from $inputs] [into data_in]] \
    "tile output -> output port"    0 [list -through $tile_pins(data_out) -to $outputs]]
} else {
  set classes [list \
    "tile scan_out -> top register" 0 [list -through $tile_pins(scan_out) -to $top_registers] \
    "top register -> tile scan_in"  0 [concat [list -from $top_registers] [into scan_in]] \
    "tile scan_out -> tile scan_in" 0 [concat [out_of scan_out] [into scan_in]] \
    "input port -> tile scan_in"    0 [concat [list -from $inputs] [into scan_in]] \
    "tile scan_out -> output port"  0 [list -through $tile_pins(scan_out) -to $outputs]]
}
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]

# ----------------------------------------------------------------------------
# Path report read back into its parts
# ----------------------------------------------------------------------------
# Every line of the report goes to one part. A line belongs to a tile when
# its pin is inside the tile or on it, so the wire into a tile pin counts
# with the tile and the wire out of it with the top. The launch clock ends
# at the last top pin before the launching tile or at the top register's
# clock pin; the capturing tile's part holds its data and clock lines and
# its library check, which is the view's setup or hold at the tile pin.
set launch_parts  {launch_clock launch_tile input_budget top_data}
set capture_parts {capture_tile capture_clock crpr library uncertainty output_budget}

proc report_path {check arguments} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  sta::redirect_string_begin
  set code [catch {
    report_checks -path_delay $delay {*}$arguments -format full_clock_expanded -fields {input_pins net} -digits 4
  } message]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "report_checks: $message"
  }
  return $text
}

proc path_parts {check text} {
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  if {![regexp {Startpoint: (\S+)} $text -> start]} {
    fail "no startpoint in\n$text"
  }
  set parts [dict create start $start launch_tile_name "" capture_tile_name "" exit_net "" entry_net "" \
    entry_mark "" end_pin "" end_mark ""]
  foreach key [concat $::launch_parts $::capture_parts capture_tile_data capture_tile_clock capture_tile_library] {
    dict set parts $key 0.0
  }
  set number {(-?\d+\.\d+)}
  set stage header
  set phase clock
  set last_net ""
  foreach line [split $text \n] {
    if {$stage eq "header"} {
      if {[regexp {^\s*Delay\s+Time\s+Description} $line]} {
        set stage launch
      }
      continue
    }
    if {[regexp "^\\s*$number\\s+slack " $line -> value]} {
      dict set parts slack $value
      break
    }
    if {$stage eq "summary" || [regexp {^\s*-*\s*$} $line]} continue
    if {[regexp "^\\s*$number\\s+data arrival time" $line]} {
      set stage capture
      set phase clock
      continue
    }
    if {[regexp "^\\s*$number\\s+data required time" $line]} {
      set stage summary
      continue
    }
    if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
      set last_net $net
      continue
    }
    if {[regexp "^\\s*$number\\s+$number\\s+(\[\\^v\])\\s+(\\S+) \\(.*\\)$" $line -> incr time mark pin]} {
      set tile [owner $pin]
      if {$stage eq "launch"} {
        dict set parts end_pin $pin
        dict set parts end_mark $mark
        switch $phase {
          clock {
            if {$tile ne ""} {
              set phase launch_tile
              dict set parts launch_tile_name $tile
              dict set parts launch_tile [expr {[dict get $parts launch_tile] + $incr}]
            } else {
              dict set parts launch_clock [expr {[dict get $parts launch_clock] + $incr}]
              if {[string first $start/ $pin] == 0} {
                set phase top_data
              }
            }
          }
          launch_tile {
            if {$tile eq [dict get $parts launch_tile_name]} {
              dict set parts launch_tile [expr {[dict get $parts launch_tile] + $incr}]
            } elseif {$tile eq ""} {
              set phase top_data
              dict set parts exit_net $last_net
              dict set parts top_data [expr {[dict get $parts top_data] + $incr}]
            } else {
              set phase capture_tile
              dict set parts exit_net $last_net
              dict set parts entry_net $last_net
              dict set parts entry_mark $mark
              dict set parts capture_tile_name $tile
              dict set parts capture_tile_data $incr
            }
          }
          top_data {
            if {$tile eq ""} {
              dict set parts top_data [expr {[dict get $parts top_data] + $incr}]
            } else {
              set phase capture_tile
              dict set parts entry_net $last_net
              dict set parts entry_mark $mark
              dict set parts capture_tile_name $tile
              dict set parts capture_tile_data $incr
            }
          }
          capture_tile {
            if {$tile ne [dict get $parts capture_tile_name]} {
              fail "path leaves its capturing tile at $pin\n$text"
            }
            dict set parts capture_tile_data [expr {[dict get $parts capture_tile_data] + $incr}]
          }
        }
        continue
      }
      if {$tile eq ""} {
        if {$phase ne "clock"} {
          fail "capture clock leaves the tile at $pin\n$text"
        }
        dict set parts capture_clock [expr {[dict get $parts capture_clock] + $incr}]
      } else {
        if {$tile ne [dict get $parts capture_tile_name]} {
          fail "capture clock enters $tile, not the capturing tile\n$text"
        }
        set phase tile
        dict set parts capture_tile_clock [expr {[dict get $parts capture_tile_clock] + $incr}]
      }
      continue
    }
    if {![regexp "^\\s*$number\\s+$number\\s+(?:\[\\^v\]\\s+)?(\\S.*?)\\s*$" $line -> incr time what]} {
      fail "unparsed line: $line\n$text"
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $what] || $what eq "clock source latency"} {
      set key [expr {$stage eq "launch" ? "launch_clock" : "capture_clock"}]
    } elseif {$what eq "input external delay" && $stage eq "launch"} {
      set key input_budget
      set phase top_data
    } elseif {$what eq "output external delay" && $stage eq "capture"} {
      set key output_budget
    } elseif {$what eq "clock uncertainty" && $stage eq "capture"} {
      set key uncertainty
    } elseif {$what eq "clock reconvergence pessimism" && $stage eq "capture"} {
      set key crpr
    } elseif {[regexp {^(library|clock gating) (setup|hold|recovery|removal) time$} $what] && $stage eq "capture"} {
      set key [expr {[dict get $parts capture_tile_name] eq "" ? "library" : "capture_tile_library"}]
    } else {
      fail "unparsed line: $line\n$text"
    }
    dict set parts $key [expr {[dict get $parts $key] + $incr}]
  }
  if {![dict exists $parts slack] || $stage ne "summary"} {
    fail "incomplete report\n$text"
  }

  # Capturing tile's requirement, in the sense of the capture side
  dict set parts capture_tile [expr {[dict get $parts capture_tile_clock] + [dict get $parts capture_tile_library]
                                     - [dict get $parts capture_tile_data]}]
  set sign [expr {$check eq "hold" ? 1.0 : -1.0}]
  set sum 0.0
  foreach key $::launch_parts {
    set sum [expr {$sum + $sign * [dict get $parts $key]}]
  }
  foreach key $::capture_parts {
    set sum [expr {$sum - $sign * [dict get $parts $key]}]
  }
  dict set parts residual [expr {[dict get $parts slack] - $sum}]
  return $parts
}

# Tile pin on a net, by its instance and direction
proc tile_pin {net tile direction} {
  if {$net eq "" || $tile eq ""} {
    return ""
  }
  set found [get_nets -quiet $net]
  if {[llength $found] != 1} {
    fail "cannot find net $net"
  }
  foreach pin [get_pins -of_objects $found] {
    set name [get_full_name $pin]
    if {[string first $tile/ $name] == 0 && [string first / [string range $name [string length $tile/] end]] < 0
        && [get_property $pin direction] eq $direction} {
      return $name
    }
  }
  fail "no $direction pin of $tile on net $net"
}

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------
set table [open $stem.tsv.part w]
set reports [open $stem.txt w]
proc emit {args} {
  puts $::table [join $args \t]
}
proc part_fields {parts} {
  set fields {}
  foreach key [concat $::launch_parts $::capture_parts slack residual] {
    lappend fields $key=[format %.4f [dict get $parts $key]]
  }
  return $fields
}

emit session $side $mode $corner
if {$side eq "flat"} {
  dict for {clock figures} $references {
    lassign $figures count mean pin arrival
    emit reference $clock $pin [format %.2f $mean] $count
  }
} else {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    emit reference $clock [string range $key [string length $clock,] end] \
      [format %.2f [mean_clock_arrival $clock]] [dict size [lindex [::clock_arrival::measure $clock] 1]]
  }
}

foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach {class needed spec} $classes {
    set worst ""
    foreach end [find_timing_paths {*}$spec -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[get_property $end slack] * 1.0}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $end]
      }
    }
    if {$worst eq ""} {
      emit class $check $class none $needed
      continue
    }
    lassign $worst slack end
    set endpoint [get_full_name [get_property $end endpoint]]
    set start [get_full_name [get_property $end startpoint]]
    emit class $check $class [format %.4f $slack] $needed $start $endpoint
    if {$side eq "view"} continue

    # The flat side's worst path, and the pair that the view side times
    set through {}
    foreach {key value} $spec {
      if {$key ne "-to"} {
        lappend through $key $value
      }
    }
    set text [report_path $check [concat $through -to [get_property $end endpoint]]]
    set parts [path_parts $check $text]
    if {![dict size $parts] || abs([dict get $parts slack] - $slack) > 0.01} {
      fail "$class: the report of the worst path does not read its slack [format %.4f $slack]\n$text"
    }
    puts $reports "$check, $class, flat\n$text"
    set exit_pin [tile_pin [dict get $parts exit_net] [dict get $parts launch_tile_name] output]
    set entry_pin [tile_pin [dict get $parts entry_net] [dict get $parts capture_tile_name] input]
    if {[dict get $parts capture_tile_name] ne ""} {
      set end_pin $entry_pin
      set end_mark [dict get $parts entry_mark]
    } else {
      set end_pin [dict get $parts end_pin]
      set end_mark [dict get $parts end_mark]
    }
    emit pair $check $class [dict get $parts start] [dict get $parts launch_tile_name] $exit_pin $end_pin $end_mark
    emit parts $check $class {*}[part_fields $parts]
  }
}

# ----------------------------------------------------------------------------
# Flat pairs on the view side
# ----------------------------------------------------------------------------
if {$side eq "view"} {
  set handle [open $flat_table]
  set flat_lines [split [read $handle] \n]
  close $handle
  if {[lsearch -exact $flat_lines end] < 0} {
    fail "$flat_table is incomplete"
  }
  foreach line $flat_lines {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "pair"} continue
    lassign $fields - check class start launch_tile exit_pin end_pin end_mark
    if {$launch_tile ne ""} {
      set arguments [list -from [get_cells $launch_tile] -through [get_pins $exit_pin]]
    } elseif {[llength [get_ports -quiet $start]]} {
      set arguments [list -from [get_ports $start]]
    } else {
      set arguments [list -from [get_cells $start]]
    }
    set to [expr {$end_mark eq "^" ? "-rise_to" : "-fall_to"}]
    if {[llength [get_ports -quiet $end_pin]]} {
      lappend arguments $to [get_ports $end_pin]
    } else {
      lappend arguments $to [get_pins $end_pin]
    }
    set text [report_path $check $arguments]
    set parts [path_parts $check $text]
    puts $reports "$check, $class, view pair\n$text"
    if {![dict size $parts]} {
      emit nopair $check $class
      continue
    }
    emit parts $check $class {*}[part_fields $parts]
  }
}

emit end
close $table
close $reports
file rename -force $stem.tsv.part $stem.tsv
puts "BOUNDARY SESSION DONE: $side $mode $corner"
