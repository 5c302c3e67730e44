# ============================================================================
# view_check.tcl
# A level's port timing, routed block against its view
# ============================================================================

# Range ends: the slew on every input, clock ports included, in ps, and the
# load on every output, in fF. 320 ps is the specification's slew limit, and
# 46 fF is more than four times the specification's port load of 10 fF.
set slew_low  5
set slew_high 320
set load_low  1
set load_high 46
set range_ends [dict create low [list $slew_low $load_low] high [list $slew_high $load_high]]

# One session times one side at one corner and in one mode. The block side
# (openroad) loads the sign-off database and parasitics once and times both
# range ends. The view side (sta) times one range end on a wrapper around
# the view, with the block side's reference arrivals at that range end.
proc fail {text} {
  puts "VIEW CHECK SESSION FAIL: $text"
  exit 1
}

foreach name {VIEW_CHECK_SIDE VIEW_CHECK_LEVEL VIEW_CHECK_MODE VIEW_CHECK_CORNER VIEW_CHECK_RUN VIEW_CHECK_SDC
              VIEW_CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side     $::env(VIEW_CHECK_SIDE)
set level    $::env(VIEW_CHECK_LEVEL)
set mode     $::env(VIEW_CHECK_MODE)
set corner   $::env(VIEW_CHECK_CORNER)
set run      $::env(VIEW_CHECK_RUN)
set sdc_file $::env(VIEW_CHECK_SDC)
set out      $::env(VIEW_CHECK_OUT)
if {$side ni {block view} || $level ni {tile top} || $mode ni {func shift} || $corner ni {SS FF}} {
  fail "unknown side '$side', level '$level', mode '$mode' or corner '$corner'"
}
set cell xbar_$level
set helper /opt/signoff/sdc.tcl
set sta_file $run/timing/$mode/$corner/sta.tcl
set block_tsv $out/block_${level}_${mode}_$corner.tsv
foreach file [list $sta_file $sdc_file $helper] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $out

# ----------------------------------------------------------------------------
# Port classes
# ----------------------------------------------------------------------------
# Name, mode and port patterns; the inputs and the outputs of a class are
# judged apart. The tile's classes follow the interface groups of its
# functional constraints. Clock ports only carry the range end's slew, and
# scan_en is held by case analysis in both modes, so neither has a class.
set classes(tile) {
  inject   func   {inj_valid* inj_flit* inj_credit*}
  eject    func   {slc_valid slc_flit* flt_valid flt_flit* slc_credit flt_credit cpl_valid* cpl_tag*}
  link     func   {west_* east_*}
  chain    func   {cfg_in_* cfg_out_* err_*}
  control  func   {rst_n tile_id* quadrant_id*}
  scan     shift  {scan_in* scan_out*}
}
set classes(top) {
  inject   func   {inj_valid* inj_flit* inj_credit*}
  eject    func   {slc_* flt_* cpl_valid* cpl_tag*}
  link     func   {west_* east_*}
  axi      func   {s_axi_* aresetn}
  reset    func   {rst_n}
  strap    func   {quadrant_id*}
  scan     shift  {scan_in* scan_out*}
}
set unclassed(tile) {clk scan_en}
set unclassed(top)  {clk aclk scan_en}

set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]

# ----------------------------------------------------------------------------
# Libraries of the sign-off run
# ----------------------------------------------------------------------------
source scripts/signoff_libs.tcl
if {[catch {signoff_libraries $sta_file} libs]} {
  fail $libs
}

# The top's sign-off also loads the tile's view; the wrapper holds the
# level's view alone, so every hand-off view is left out of its list.
proc is_view {file} {
  if {[string match *.gz $file]} {
    return 0
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [regexp {\n\s*cell\s*\(\s*"?xbar_(tile|top)"?\s*\)} $text]
}
set kit_libs {}
foreach lib $libs {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  if {![is_view $lib]} {
    lappend kit_libs $lib
  }
}

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
namespace eval view_check {
  variable skipped {}
  variable budgets {}
  variable tested 0
}

proc view_check::site {} {
  set line [expr {[info exists ::sta::include_line] ? $::sta::include_line : "?"}]
  return [file tail [info script]]:$line
}

proc view_check::port_names {objects} {
  set names {}
  foreach object $objects {
    if {![sta::is_object $object]} {
      set object [::sta::get_ports -quiet $object]
    }
    foreach port $object {
      if {![sta::is_object $port] || [sta::object_type $port] ne "Port"} {
        fail "[site]: expected ports, got '$object'"
      }
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# A global command routed to a handler; the original stays in ::sta. The
# timer finds an SDC line for its messages by reading each frame's command
# as a list, which fails on a wrapped call's source text, so it is given
# the line that read_sdc keeps.
proc ::sta::sdc_file_line {} {
  return [expr {[info exists ::sta::include_line] ? $::sta::include_line : 1}]
}
proc view_check::wrap {command handler} {
  set origin [namespace origin ::$command]
  rename ::$command {}
  interp alias {} ::$command {} {*}$handler $origin
}

# The SDC's drive and load give way to the range end's. set_load on a net is
# not expected in a level's SDC and stops the session.
proc view_check::drive {origin args} {
  lappend view_check::skipped [list [site] set_driving_cell "replaced by set_input_transition at the range end"]
  ::sta::set_input_transition $::end_slew [lindex $args end]
}
proc view_check::load {origin args} {
  port_names [lindex $args end]
  lappend view_check::skipped [list [site] set_load "replaced by set_load at the range end"]
  ::sta::set_load $::end_load [lindex $args end]
}

# Signal ports by name, and the supply ports apart
proc view_check::ports {} {
  set signals {}
  set supplies {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    switch -- $direction {
      input - output { dict set signals [get_full_name $port] [list $direction $port] }
      power - ground { lappend supplies [get_full_name $port] }
      default { fail "port [get_full_name $port] is $direction" }
    }
  }
  return [list $signals $supplies]
}

# Rows of this mode: {class direction ports}
proc view_check::rows {signals} {
  global classes unclassed level mode
  set owner {}
  dict for {name entry} $signals {
    set found {}
    foreach {class class_mode patterns} $classes($level) {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend found $class
          break
        }
      }
    }
    if {$name in $unclassed($level)} {
      lappend found unclassed
    }
    if {[llength $found] != 1} {
      fail "port $name is in [expr {[llength $found] ? "classes [join $found {, }]" : "no class"}]"
    }
    dict set owner $name [lindex $found 0]
  }
  set rows {}
  foreach {class class_mode patterns} $classes($level) {
    if {$class_mode ne $mode} continue
    foreach direction {input output} {
      set ports {}
      dict for {name entry} $signals {
        if {[dict get $owner $name] eq $class && [lindex $entry 0] eq $direction} {
          lappend ports [lindex $entry 1]
        }
      }
      if {[llength $ports]} {
        lappend rows [list $class [expr {$direction eq "input" ? "in" : "out"}] $ports]
      }
    }
  }
  if {![llength $rows]} {
    fail "no class has ports in $mode"
  }
  return $rows
}

proc view_check::worst_path {path_side spec} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $path_side {*}$spec -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $path_end]
    }
  }
  return $worst
}

proc view_check::session_settings {} {
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    fail "the session's time unit is not ps"
  }
}

# Worst slack of every row and check: {end class direction check slack
# start endpoint}. A path end lives until the next search, so its names are
# read, and the test run, at once.
proc view_check::slacks {end rows {test ""}} {
  global checks
  set found {}
  foreach row $rows {
    lassign $row class direction ports
    set spec [expr {$direction eq "in" ? [list -from $ports] : [list -to $ports]}]
    foreach {check path_side} $checks {
      set worst [worst_path $path_side $spec]
      if {![llength $worst]} {
        lappend found [list $end $class $direction $check none - -]
        continue
      }
      lassign $worst slack path_end
      if {$test ne ""} {
        {*}$test [list $end $class $direction $check] $path_side $path_end
      }
      lappend found [list $end $class $direction $check $slack \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $found
}

proc view_check::write_slacks {handle found} {
  foreach row $found {
    lassign $row end class direction check slack start endpoint
    if {$slack ne "none"} {
      set slack [format %.3f $slack]
    }
    puts $handle [join [list slack $end $class $direction $check $slack $start $endpoint] \t]
    puts [format "  %-5s %-8s %-4s %-6s %9s ps  %s -> %s" $end $class $direction $check $slack $start $endpoint]
  }
}

proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}

set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# ============================================================================
# Block side
# ============================================================================
if {$side eq "block"} {
  set odb_file  $run/layout/final.odb
  set spef_file $run/parasitics/$corner.spef
  foreach file [list $odb_file $spef_file] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb_file
  read_parasitics $spef_file
  lassign [view_check::ports] signals supplies
  set rows [view_check::rows $signals]

  # The port budgets that the SDC sets, for the reference test below
  proc view_check::record {command origin args} {
    set words $args
    sta::parse_key_args $command words keys {-clock -reference_pin} \
      flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
    set clock [expr {[info exists keys(-clock)] ? $keys(-clock) : ""}]
    if {[sta::is_object $clock]} {
      set clock [get_name $clock]
    }
    set referenced [info exists keys(-reference_pin)]
    set sides [concat [expr {[info exists flags(-max)] ? "max" : ""}] [expr {[info exists flags(-min)] ? "min" : ""}]]
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach name [port_names [lindex $words 1]] {
      foreach path_side $sides {
        dict set view_check::budgets $command $name $clock $path_side [list [lindex $words 0] $referenced]
      }
    }
    $origin {*}$args
  }

  # The SDC is read at the first range end, so that its reference registers
  # are chosen there; they stay for the other.
  set end_slew $slew_low
  set end_load $load_low
  view_check::wrap set_driving_cell view_check::drive
  view_check::wrap set_load view_check::load
  view_check::wrap set_input_delay [list view_check::record set_input_delay]
  view_check::wrap set_output_delay [list view_check::record set_output_delay]
  if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file: $message"
  }
  view_check::session_settings

  set handle [open $block_tsv.part w]
  dict for {name entry} $signals {
    puts $handle [join [list port $name [lindex $entry 0]] \t]
  }
  foreach name $supplies {
    puts $handle [join [list supply $name] \t]
  }

  # The clock arrival at each reference register, earliest and latest. The
  # timer counts a -max port delay from the latest arrival at its reference
  # pin and a -min delay from the earliest, outputs and inputs alike; the
  # test after each row's worst path holds it to that.
  proc view_check::references {} {
    sta::worst_slack_cmd max
    set found {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      set clock [string range $key 0 [expr {[string first , $key] - 1}]]
      set pin $::clock_arrival::chosen($key)
      if {[dict exists $found $clock] && [dict get $found $clock pin] ne $pin} {
        fail "$clock has two reference registers"
      }
      dict set found $clock pin $pin
      set vertex [lindex [$pin vertices] 0]
      foreach {path_side label} {min early max late} {
        set value ""
        dict for {tag time} [::clock_arrival::edges $vertex rise $path_side] {
          if {[lindex $tag 0] eq $clock && [lindex $tag 2] eq "rise"} {
            set value [sta::time_sta_ui $time]
          }
        }
        if {$value eq ""} {
          fail "no $label arrival of $clock at [get_full_name $pin]"
        }
        dict set found $clock $label $value
      }
    }
    return $found
  }

  proc view_check::budget {command name clock path_side} {
    if {[dict exists $view_check::budgets $command $name $clock $path_side]} {
      return [dict get $view_check::budgets $command $name $clock $path_side]
    }
    return {}
  }

  # Launch of an input's worst path, or capture of an output's, against the
  # measured arrival
  proc view_check::test_reference {references row path_side path_end} {
    lassign $row end class direction check
    set label [expr {$path_side eq "max" ? "late" : "early"}]
    if {$direction eq "out"} {
      if {![$path_end is_output_delay]} return
      set clock [get_name [$path_end target_clk]]
      set name [get_full_name [get_property $path_end endpoint]]
      set entry [budget set_output_delay $name $clock $path_side]
      if {![llength $entry] || ![lindex $entry 1]} return
      set used [sta::time_sta_ui [$path_end target_clk_delay]]
    } else {
      set start [get_property $path_end startpoint]
      set clock [get_property $path_end startpoint_clock]
      if {![$start is_top_level_port] || $clock in {"" NULL}} return
      set clock [get_name $clock]
      set name [get_full_name $start]
      set entry [budget set_input_delay $name $clock $path_side]
      if {![llength $entry] || ![lindex $entry 1]} return

      # Launch edge taken out: the port's arrival less its budget, within a
      # whole number of periods of the reference arrival
      set object [sta::find_clock $clock]
      set period [get_property $object period]
      set launch [expr {[get_property [lindex [get_property $path_end points] 0] arrival] - [lindex $entry 0]
                        - [sta::time_sta_ui [$object time rise]]}]
      set used [expr {$launch - round(($launch - [dict get $references $clock $label]) / $period) * $period}]
    }
    if {abs($used - [dict get $references $clock $label]) > 0.01} {
      fail [format "%s %s %s %s at %s: the timer counts from %.2f ps, the %s arrival of %s is %.2f ps" \
        $end $class $direction $check $name $used $label $clock [dict get $references $clock $label]]
    }
    incr view_check::tested
  }

  dict for {end figures} $range_ends {
    lassign $figures slew load
    set inputs  [lmap {name entry} $signals { expr {[lindex $entry 0] eq "input" ? [lindex $entry 1] : [continue]} }]
    set outputs [lmap {name entry} $signals { expr {[lindex $entry 0] eq "output" ? [lindex $entry 1] : [continue]} }]
    ::sta::set_input_transition $slew $inputs
    ::sta::set_load $load $outputs

    # The SDC asked for clock arrivals, and the timer keeps the nets that it
    # reduced then, so a later load is timed without the output's wire until
    # the parasitics are read again. On the tile at SS, 46 fF without a new
    # read moved the output classes' slack by up to 22 ps; with it, each
    # range end reads the same as a session that starts at it.
    read_parasitics $spef_file

    set references [view_check::references]
    puts $handle [join [list end $end $slew $load] \t]
    puts "Range end $end: input slew $slew ps, output load $load fF"
    dict for {clock entry} $references {
      puts [format "  reference %-5s %s at %s: early %.2f ps, late %.2f ps" $clock [get_full_name [dict get $entry pin]] \
        $corner [dict get $entry early] [dict get $entry late]]
      puts $handle [join [list reference $end $clock [get_full_name [dict get $entry pin]] \
        [format %.4f [dict get $entry early]] [format %.4f [dict get $entry late]]] \t]
    }
    view_check::write_slacks $handle [view_check::slacks $end $rows [list view_check::test_reference $references]]
  }
  if {[array size ::clock_arrival::chosen] && !$view_check::tested} {
    fail "no worst path counts from a reference register, so the reference arrivals went untested"
  }
  puts "  reference test: $view_check::tested worst paths count from the measured arrivals"
  puts $handle done
  close $handle
  file rename -force $block_tsv.part $block_tsv
  puts "VIEW CHECK SESSION DONE: block $level $mode $corner"
  exit 0
}

# ============================================================================
# View side
# ============================================================================
foreach name {VIEW_CHECK_VIEWS VIEW_CHECK_END} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set end $::env(VIEW_CHECK_END)
if {![dict exists $range_ends $end]} {
  fail "unknown range end '$end'"
}
lassign [dict get $range_ends $end] end_slew end_load
set view_file $::env(VIEW_CHECK_VIEWS)/${cell}_[string tolower $corner].lib
foreach file [list $view_file $block_tsv] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Block side's ports and reference arrivals at this range end
set block_ports {}
set block_supplies {}
set references {}
set handle [open $block_tsv]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    port      { dict set block_ports [lindex $fields 1] [lindex $fields 2] }
    supply    { lappend block_supplies [lindex $fields 1] }
    reference {
      if {[lindex $fields 1] eq $end} {
        dict set references [lindex $fields 2] [dict create pin [lindex $fields 3] \
          early [lindex $fields 4] late [lindex $fields 5]]
      }
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
foreach lib $kit_libs {
  read_liberty $lib
}
set before [lmap library [get_libs *] { get_name $library }]
read_liberty $view_file
set added [lmap library [get_libs *] { expr {[get_name $library] in $before ? [continue] : [get_name $library]} }]
if {[llength $added] != 1} {
  fail "$view_file added [llength $added] libraries"
}
set view_cell [get_lib_cells -quiet [lindex $added 0]/$cell]
if {[llength $view_cell] != 1} {
  fail "$view_file has no cell $cell"
}

set declarations {}
set connections {}
set view_ports {}
set iterator [[lindex $view_cell 0] liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd] || [$port is_bundle]} continue
  set name [get_full_name $port]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    fail "$view_file: pin $name is $direction"
  }
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    fail "$view_file: pin name '$name' is not a plain identifier"
  }
  set range ""
  if {[$port is_bus]} {
    if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> high low]} {
      fail "$view_file: cannot read the range of bus [$port bus_name]"
    }
    set range "\[$high:$low\] "
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {1} {incr bit $step} {
      dict set view_ports "$name\[$bit\]" $direction
      if {$bit == $low} break
    }
  } else {
    dict set view_ports $name $direction
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
$iterator finish

# Every signal port of the block, with its direction, and nothing more than
# the block's supply ports
dict for {name direction} $block_ports {
  if {![dict exists $view_ports $name]} {
    fail "$view_file has no pin $name"
  }
  if {[dict get $view_ports $name] ne $direction} {
    fail "$view_file: pin $name is [dict get $view_ports $name], the block's port is $direction"
  }
}
dict for {name direction} $view_ports {
  if {![dict exists $block_ports $name] && $name ni $block_supplies} {
    fail "$view_file: pin $name is not a port of the block"
  }
}

set wrapper $out/${cell}_view_${corner}.v
set handle [open $wrapper w]
puts $handle "module ${cell}_view ([join [lmap connection $connections { regsub {^\.(\w+).*$} $connection {\1} }] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $cell u_view ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${cell}_view

lassign [view_check::ports] signals supplies
set rows [view_check::rows [dict filter $signals script {name entry} { dict exists $block_ports $name }]]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The wrapper reads the level's SDC itself: the same clocks, uncertainty,
# derates (which the timer applies to the view's arcs as well), case
# analysis, port delays and exceptions on ports. The block's port delays
# count from a reference register's clock arrival, which the wrapper does
# not have, so the reference is moved into each delay: an input delay gets
# the block side's measured arrival at this range end added, an output
# delay gets it taken off, and a -max delay takes the latest arrival and a
# -min delay the earliest, as the block's timer does (the block side tests
# this on every row's worst path). A virtual clock with that source latency
# would not do: its earliest latency would stand at the capture of an
# output's setup check, where the block counts from the latest.
set handle [open $sdc_file]
set text [read $handle]
close $handle
regsub -all {\[at_mean_arrival\M} $text {[view_check_reference} text
file mkdir $out/sdc_${level}_${mode}_${corner}_$end
set sdc_copy $out/sdc_${level}_${mode}_${corner}_$end/[file tail $sdc_file]
set handle [open $sdc_copy w]
puts -nonewline $handle $text
close $handle

proc view_check_reference {clock} {
  if {![dict exists $::references $clock]} {
    fail "[view_check::site]: the block side measured no reference arrival of $clock"
  }
  return [list -clock $clock -mean_reference $clock]
}

proc view_check::port_delay {command origin args} {
  if {[string first view_check::inside $args] >= 0} {
    fail "[site]: $command counts from or applies to an object inside the block"
  }
  set at [lsearch -exact $args -mean_reference]
  if {$at < 0} {
    return [$origin {*}$args]
  }
  set clock [lindex $args $at+1]
  set words [lreplace $args $at $at+1]
  set parsed $words
  sta::parse_key_args $command parsed keys {-clock} \
    flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
  if {[llength $parsed] != 2} {
    fail "[site]: cannot read $command $args"
  }
  lassign $parsed value objects
  set options [list -clock $keys(-clock)]
  foreach flag [array names flags] {
    if {$flag ni {-max -min}} {
      lappend options $flag
    }
  }
  set sides [concat [expr {[info exists flags(-max)] ? "max" : ""}] [expr {[info exists flags(-min)] ? "min" : ""}]]
  if {![llength $sides]} {
    set sides {max min}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  foreach path_side $sides {
    set arrival [dict get $::references $clock [expr {$path_side eq "max" ? "late" : "early"}]]
    $origin {*}$options -$path_side [expr {$value + $sign * $arrival}] $objects
  }
}

# Objects inside the block: the wrapper has none, so these return a marker
# that the commands below look for.
foreach command {get_pins get_cells get_nets all_registers} {
  rename ::$command {}
  proc ::$command {args} { return view_check::inside }
}

# A command that names objects inside the block is skipped and listed: its
# paths run inside the block, and the view's arcs are what the block left at
# its pins. One that names ports as well, or defines a clock, cannot be
# carried and stops the session.
proc view_check::guarded {command origin args} {
  if {[string first view_check::inside $args] < 0} {
    return [$origin {*}$args]
  }
  set ports 0
  foreach word $args {
    foreach item $word {
      if {[sta::is_object $item] && [sta::object_type $item] eq "Port"} {
        set ports 1
      }
    }
  }
  if {$ports || $command in {create_clock create_generated_clock set_clock_groups}} {
    fail "[site]: $command names ports or a clock together with objects inside the block"
  }
  lappend view_check::skipped [list [site] $command "names objects inside the block"]
}

set guarded {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense set_clock_gating_check set_data_check
  set_clock_latency set_clock_transition set_propagated_clock set_clock_uncertainty set_timing_derate
  set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow
  set_disable_inferred_clock_gating set_input_transition group_path set_clock_groups create_clock
  create_generated_clock}
foreach command $guarded {
  view_check::wrap $command [list view_check::guarded $command]
}
view_check::wrap set_driving_cell view_check::drive
view_check::wrap set_load view_check::load
view_check::wrap set_input_delay [list view_check::port_delay set_input_delay]
view_check::wrap set_output_delay [list view_check::port_delay set_output_delay]

if {[catch {read_sdc $sdc_copy} message]} {
  fail "$sdc_copy: $message"
}
view_check::session_settings

set inputs  [lmap {name entry} $signals { expr {[lindex $entry 0] eq "input" ? [lindex $entry 1] : [continue]} }]
set outputs [lmap {name entry} $signals { expr {[lindex $entry 0] eq "output" ? [lindex $entry 1] : [continue]} }]
::sta::set_input_transition $end_slew $inputs
::sta::set_load $end_load $outputs

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set view_tsv $out/view_${level}_${mode}_${corner}_$end.tsv
set handle [open $view_tsv.part w]
puts $handle [join [list end $end $end_slew $end_load] \t]
puts "Range end $end: input slew $end_slew ps, output load $end_load fF, view $view_file"
dict for {clock entry} $references {
  puts [format "  reference %-5s early %.2f ps for -min delays, late %.2f ps for -max delays" $clock \
    [dict get $entry early] [dict get $entry late]]
}
foreach entry $view_check::skipped {
  lassign $entry site command reason
  puts "  skipped $site $command: $reason"
  puts $handle [join [list skipped $site $command $reason] \t]
}
view_check::write_slacks $handle [view_check::slacks $end $rows]
puts $handle done
close $handle
file rename -force $view_tsv.part $view_tsv
puts "VIEW CHECK SESSION DONE: view $level $mode $corner $end"
exit 0
