# ============================================================================
# view_tables.tcl
# Timing views with figures in tables over slew
# ============================================================================

# write_timing_model gives each input's setup and hold, the clock tree path
# and each output's clock-to-output at the one slew that the constraints set
# on each port, so a view written at ideal slews reads slower edges at the
# block's pins too early: a slow data edge costs setup inside the block, a
# slow clock edge delays its registers. view_tables merges one model for
# each pair of a clock slew and a data slew into one view in which those
# figures are tables over the slews.
#
# The model writer sets the derates aside. Setup and hold are checks, which
# an integrating SDC's set_timing_derate -cell_delay does not scale, so the
# block's own 5% late and early derates go back into them: with the figure
# v and the clock insertion L of the register behind it, setup becomes
# 1.05 v + 0.1 L and hold 0.95 v + 0.1 L. Each figure is the worst over
# the registers that the input reaches, so L can only be bounded. For setup
# L is the same figure from a model written with ideal clocks less v, which
# is at least the insertion of the register behind v, held between 0 and
# the latest insertion of the check's clock; for hold L is that latest
# insertion. Both err on the safe side: in release 1.1 the latest insertion
# alone read the tile's link inputs 14.6 ps pessimistic, and the ideal-clock
# difference, which can fall short of the register's insertion, read an
# inject input's hold 3.4 ps optimistic. The block's own derated timing of
# each input at the clock slew tree_slew and the first data slew then
# replaces that entry, and the rest of the table moves with it, so that the
# bound sets only the shape over the slews; with the latest insertion alone
# the top's inputs into the tiles read 18 ps pessimistic in hold at SS. The models are written under
# on-chip variation, as sign-off times, so that a setup figure counts from
# the capture clock's earliest arrival and a hold figure from its latest,
# which differ by 3 to 7% in the kit's tables even without derates.
# Clock-to-output is a
# delay arc, which the integrating SDC's derates do scale, so it stays
# nominal. The model writer gives it from the latest path alone, which read
# hold at the top 14.5 ps early through one tile output in release 1.1, so
# each clock-to-output group is written twice: once from the latest path
# and once from the earliest, under complementary 'when' conditions on the
# clock pin, which keep both arcs in the timer (a second arc without a
# condition is dropped) and let it take the later for setup and the earlier
# for hold. The earliest group is the latest less the spread between the
# two nominal arrivals at the output pin, measured at each clock slew.
#
# The model writer takes an output's load dependence from its driver's
# table and leaves out the block's own wire between the driver and the pin,
# which at 46 fF read 15 ps early on the tile's mask chain outputs. The
# block is therefore timed again at each load of the tables, at the clock
# slew tree_slew, and every clock-to-output and output transition entry is
# moved by the difference between that timing and the model at the same
# load. The model writer also gives each output pin the capacitance of its
# own net inside the block, which the timer adds to the load of the tables,
# so an output pin's capacitance is set to 0 and the tables' load is the
# load outside the block alone.
#
# A static input, such as a strap, is bounded by set_max_delay
# -ignore_clock_latency, which counts its setup without the clock's
# insertion. Its setup arcs would carry the insertion as a credit, so they
# are taken from models written with ideal clocks, at 1.05 v.
#
# The clock tree paths stay scalar, from the models at the clock slew
# tree_slew: the top's clock balancing reads the tile's insertion from
# them.
#
# models is a list with one entry per clock slew, each a list with one model
# file per data slew, in the order of clock_slews and data_slews. Every model
# must have the same lines apart from the numbers in values(...); any other
# difference, or a figure of a kind not handled below, stops the merge.

namespace eval view_tables {
  variable checks_late  {setup_rising setup_falling recovery_rising recovery_falling}
  variable checks_early {hold_rising hold_falling removal_rising removal_falling}
  variable clock_paths  {min_clock_tree_path max_clock_tree_path}
  variable edges        {rising_edge falling_edge}

  # Slew range of the integration notes, in ps; the clock tree paths come
  # from the clock slew of the views before release 1.2
  variable clock_slews  {5 10 40 80 160 320}
  variable data_slews   {5 40 100 200 320}
  variable tree_slew    10
}

proc view_tables::fail {text} {
  error "view_tables: $text"
}

proc view_tables::read_lines {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

# The numbers of a values("...") line of one row.
proc view_tables::row {line} {
  if {![regexp {^\s*values\("([^"]*)"\);\s*$} $line -> numbers]} {
    fail "expected one row of values, read '[string trim $line]'"
  }
  set row {}
  foreach number [split $numbers ,] {
    set number [string trim $number]
    if {![string is double -strict $number]} {
      fail "'$number' is not a number in '[string trim $line]'"
    }
    lappend row $number
  }
  return $row
}

proc view_tables::quote {numbers} {
  return "\"[join [lmap number $numbers {format %.5f $number}] {, }]\""
}

# Nominal arrivals at every output, latest less earliest, in ps, as a dict
# keyed by output name and rise or fall. The session must hold no derates
# and no output loads, as the model writer times it.
proc view_tables::spreads {} {
  sta::find_timing_cmd 1
  set result {}
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set arrival {}
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
          break
        }
        dict set arrival $side [expr {[$path arrival] * 1e12}]
      }
      if {[dict size $arrival] == 2} {
        dict set result [get_full_name $port] $edge [expr {max(0.0, [dict get $arrival max] - [dict get $arrival min])}]
      }
    }
  }
  return $result
}

# Latest arrival and slew at every output at each load, in ps, as a dict
# keyed by output name and rise or fall, each a dict from load to
# {arrival slew}. reload annotates the parasitics again, which the timer
# needs after set_load.
proc view_tables::loaded_arrivals {loads reload} {
  set result {}
  foreach load $loads {
    set_load $load [all_outputs]
    uplevel #0 $reload
    sta::find_timing_cmd 1
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path ne "NULL"} {
          dict set result $name $edge $load [list [expr {[$path arrival] * 1e12}] \
            [get_property $port slew_max_$edge]]
        }
      }
    }
  }
  set_load 0 [all_outputs]
  uplevel #0 $reload
  return $result
}

# Loads of every output table template of a model
proc view_tables::template_loads {model} {
  set loads {}
  set lines [read_lines $model]
  foreach i [lsearch -all -regexp $lines {^\s*lu_table_template\(}] {
    set index [string trim [lindex $lines [expr {$i + 2}]]]
    if {[regexp {^index_1\("([^"]*)"\);$} $index -> numbers]} {
      foreach number [split $numbers ,] {
        lappend loads [format %.5f [string trim $number]]
      }
    }
  }
  return [lsort -unique -real $loads]
}

# Each input's setup and hold as the block times them, with its 5% derates
# and under on-chip variation: the data's arrival from the input pin less
# the capture clock's, plus the check, in ps, as a dict keyed by input
# name, capture clock, rise or fall, and max or min. The arrival at the pin
# from the constraints' input delay is taken off, since the sign-off's SDC
# helper lets no input delay with a reference pin be replaced.
proc view_tables::derated_checks {} {
  foreach side {-cell_delay -net_delay} {
    set_timing_derate -early 0.95 $side
    set_timing_derate -late 1.05 $side
  }
  sta::find_timing_cmd 1
  set result {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set start [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$start eq "NULL"} {
          continue
        }
        set start [$start arrival]
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side] {
          if {[$end is_output_delay] || [$end is_path_delay] || [$end is_unconstrained]} {
            continue
          }
          set arrival [expr {[$end data_arrival_time] - $start}]
          set clock [$end target_clk_delay]
          set check [expr {$side eq "max" ? $arrival - $clock : $clock - $arrival}]
          dict set result $name [get_name [$end target_clk]] $edge $side \
            [expr {($check + [$end margin]) * 1e12}]
        }
      }
    }
  }
  unset_timing_derate
  return $result
}

# Writes one model of the loaded design for each pair of a clock slew at the
# clock ports and a data slew at every other input, named
# PREFIX_cC_dD.lib, and one with ideal clocks at each data slew, named
# PREFIX_ideal_dD.lib. Returns the models in the order that merge takes,
# with the spreads of clock-to-output at each clock slew and the outputs'
# timing at each load.
proc view_tables::write_models {clock_ports clock_slews data_slews tree_slew library cell prefix reload
                                {static_ports {}}} {
  unset_timing_derate
  sta::set_analysis_type_cmd on_chip_variation
  set models {}
  set spreads {}
  set loaded {}
  set derated {}
  foreach clock_slew $clock_slews {
    set row {}
    foreach data_slew $data_slews {
      set_input_transition $data_slew [all_inputs -no_clocks]
      set_input_transition $clock_slew [get_ports $clock_ports]
      set model ${prefix}_c${clock_slew}_d${data_slew}.lib
      write_timing_model -library_name $library -cell_name $cell $model
      lappend row $model
    }
    set_input_transition [lindex $data_slews 0] [all_inputs -no_clocks]
    lappend spreads [spreads]
    if {$clock_slew == $tree_slew} {
      set loaded [loaded_arrivals [template_loads [lindex $row 0]] $reload]
      set derated [derated_checks]
    }
    lappend models $row
  }
  set ideal {}
  unset_propagated_clock [all_clocks]
  foreach data_slew $data_slews {
    set_input_transition $data_slew [all_inputs -no_clocks]
    set model ${prefix}_ideal_d${data_slew}.lib
    write_timing_model -library_name $library -cell_name $cell $model
    lappend ideal $model
  }
  set_propagated_clock [all_clocks]
  return [list $models $spreads $ideal $static_ports $loaded $derated]
}

proc view_tables::merge {written clock_slews data_slews tree_slew target} {
  variable checks_late
  variable checks_early
  variable clock_paths
  variable edges

  lassign $written models spreads ideal static_ports loaded derated
  if {[llength $models] != [llength $clock_slews] || [llength $clock_slews] < 2} {
    fail "[llength $models] rows of models for [llength $clock_slews] clock slews"
  }
  if {[llength $spreads] != [llength $clock_slews]} {
    fail "[llength $spreads] sets of clock-to-output spreads for [llength $clock_slews] clock slews"
  }
  set tree_row [lsearch -exact $clock_slews $tree_slew]
  if {$tree_row < 0} {
    fail "the clock tree paths' slew $tree_slew is not one of the clock slews"
  }
  set texts {}
  foreach models_row $models {
    if {[llength $models_row] != [llength $data_slews] || [llength $data_slews] < 2} {
      fail "[llength $models_row] models for [llength $data_slews] data slews"
    }
    lappend texts [lmap file $models_row {read_lines $file}]
  }
  if {[llength $ideal] != [llength $data_slews]} {
    fail "[llength $ideal] models with ideal clocks for [llength $data_slews] data slews"
  }
  set ideal_texts [lmap file $ideal {read_lines $file}]
  set reference [lindex $texts $tree_row 0]
  set count [llength $reference]
  set shape [lmap line $reference {regsub -all {values\([^)]*\)} $line {values()}}]
  foreach text_row [concat $texts [list $ideal_texts]] {
    foreach text $text_row {
      if {[llength $text] != $count} {
        fail "the models differ in length"
      }
      set index 0
      foreach line $text {
        if {[regsub -all {values\([^)]*\)} $line {values()}] ne [lindex $shape $index]} {
          fail "the models differ at line [expr {$index + 1}]: '[string trim $line]'"
        }
        incr index
      }
    }
  }

  # Numbers of line i of the model at clock slew j and data slew k.
  set at [list apply {{texts j k i} { view_tables::row [lindex $texts $j $k $i] }} $texts]

  # Insertion of each clock at each clock slew: the latest rise of its
  # max_clock_tree_path.
  set insertion {}
  set pin ""
  set kind ""
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $reference $i]
    regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin
    if {[regexp {timing_type : (\w+);} $line -> kind]} continue
    if {$kind eq "max_clock_tree_path" && [regexp {^\s*cell_rise\(scalar\)} $line]} {
      dict set insertion $pin [lmap j [lsearch -all $clock_slews *] {lindex [{*}$at $j 0 [expr {$i + 1}]] 0}]
      set kind ""
    }
  }
  if {[dict size $insertion] == 0} {
    fail "no max_clock_tree_path in the models"
  }

  set clock_index "index_1([quote $clock_slews]);"
  set data_index  "index_1([quote $data_slews]);"
  set output {}
  set templates {}
  set added 0
  set kind ""
  set pin ""
  set direction ""
  set related ""
  set group_start -1
  set depth 0
  set tally [dict create checks 0 timed_checks 0 static_checks 0 clock_paths 0 edges 0 earliest_edges 0 data 0]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $reference $i]

    # Templates: each load template gets a copy over clock slew and one over
    # data slew, and two templates are added, before the first cell.
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> name]} {
      set variable [string trim [lindex $reference [expr {$i + 1}]]]
      set index [string trim [lindex $reference [expr {$i + 2}]]]
      if {$variable ne "variable_1 : total_output_net_capacitance;" || ![string match {index_1(*);} $index]} {
        fail "template $name is not over output load alone"
      }
      dict set templates $name [string range $index 8 end-2]
      lappend output $line
      continue
    }
    if {!$added && [regexp {^\s*cell\s*\(} $line]} {
      lappend output "  lu_table_template(xbar_check) \{" \
        "    variable_1 : related_pin_transition;" \
        "    variable_2 : constrained_pin_transition;" \
        "    $clock_index" "    index_2([quote $data_slews]);" "  \}"
      dict for {name loads} $templates {
        foreach {suffix slews} [list clock $clock_slews data $data_slews] {
          lappend output "  lu_table_template(${name}_$suffix) \{" \
            "    variable_1 : input_net_transition;" \
            "    variable_2 : total_output_net_capacitance;" \
            "    index_1([quote $slews]);" "    index_2($loads);" "  \}"
        }
      }
      lappend output ""
      set added 1
    }

    regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin
    regexp {^\s*direction : (\w+);} $line -> direction
    if {$direction eq "output" && [regexp {^(\s*)capacitance : [-0-9.eE]+;\s*$} $line -> indent]} {
      lappend output "${indent}capacitance : 0;"
      continue
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set kind combinational
      set related ""
      set group_start [llength $output]
      set depth 0
    }
    regexp {timing_type : (\w+);} $line -> kind
    regexp {related_pin : "?([^";]+)"?;} $line -> related

    # A figure: scalar, or a table over load.
    if {[regexp {^(\s*)(\w+)\(scalar\)\s*\{\s*$} $line -> indent figure]} {
      set late  [expr {$kind in $checks_late}]
      set early [expr {$kind in $checks_early}]
      if {$late || $early} {
        if {![dict exists $insertion $related]} {
          fail "a $kind check of $pin against $related, which has no clock tree path"
        }
        set factor [expr {$late ? 1.05 : 0.95}]
        set static 0
        foreach pattern $static_ports {
          if {[string match $pattern $pin]} {
            set static 1
          }
        }
        set rows {}
        foreach j [lsearch -all $clock_slews *] {
          set clock_insertion [lindex [dict get $insertion $related] $j]
          if {$static && $late} {
            lappend rows [quote [lmap k [lsearch -all $data_slews *] {
              expr {1.05 * [lindex [row [lindex $ideal_texts $k [expr {$i + 1}]]] 0]}
            }]]
            continue
          }
          set row {}
          foreach k [lsearch -all $data_slews *] {
            set figure_value [lindex [{*}$at $j $k [expr {$i + 1}]] 0]
            set ideal_value [lindex [row [lindex $ideal_texts $k [expr {$i + 1}]]] 0]
            set latency $clock_insertion
            if {$late} {
              set latency [expr {min(max($ideal_value - $figure_value, 0.0), $clock_insertion)}]
            }
            lappend row [expr {$factor * $figure_value + 0.1 * $latency}]
          }
          lappend rows [quote $row]
        }
        if {$static && $late} {
          dict incr tally static_checks
        }
        set edge [expr {$figure eq "rise_constraint" ? "rise" : "fall"}]
        set side [expr {$late ? "max" : "min"}]
        if {!$static && [dict exists $derated $pin $related $edge $side]} {
          set entry [string trim [lindex [split [string trim [lindex $rows $tree_row] \"] ,] 0]]
          set offset [expr {[dict get $derated $pin $related $edge $side] - $entry}]
          set rows [lmap row $rows {
            quote [lmap number [split [string trim $row \"] ,] {expr {[string trim $number] + $offset}}]
          }]
          dict incr tally timed_checks
        }
        lappend output "$indent$figure\(xbar_check\) \{" "$indent  $clock_index" \
          "$indent  index_2([quote $data_slews]);" "$indent  values([join $rows {, }]);"
        incr depth
        dict incr tally checks
      } elseif {$kind in $clock_paths} {
        lappend output $line [lindex $reference [expr {$i + 1}]]
        incr depth
        dict incr tally clock_paths
      } else {
        fail "scalar $figure of a $kind arc at line [expr {$i + 1}] is not handled"
      }
      incr i
      continue
    }
    if {[regexp {^(\s*)(\w+)\((\w+)\)\s*\{\s*$} $line -> indent figure name] && [dict exists $templates $name]} {
      set loads [string trim [lindex $reference [expr {$i + 1}]]]
      if {$kind in $edges} {
        set rows [lmap j [lsearch -all $clock_slews *] {quote [{*}$at $j 0 [expr {$i + 2}]]}]
        set slews $clock_slews
        set suffix clock
        dict incr tally edges
      } elseif {$kind eq "combinational"} {
        set rows [lmap k [lsearch -all $data_slews *] {quote [{*}$at 0 $k [expr {$i + 2}]]}]
        set slews $data_slews
        set suffix data
        dict incr tally data
      } else {
        fail "$figure table of a $kind arc at line [expr {$i + 1}] is not handled"
      }
      lappend output "$indent$figure\(${name}_$suffix\) \{" "$indent  index_1([quote $slews]);" \
        "$indent  [string map {index_1 index_2} $loads]" "$indent  values([join $rows {, }]);"
      incr depth
      incr i 2
      continue
    }
    if {[string match *values(* $line]} {
      fail "values at line [expr {$i + 1}] outside a figure that the merge knows"
    }
    lappend output $line

    # The end of a timing group: a clock-to-output group is written again
    # from the earliest path.
    if {$group_start >= 0} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        if {$kind in $edges} {
          set group [loaded_group [lrange $output $group_start end] $pin $loaded $tree_row]
          set output [lrange $output 0 [expr {$group_start - 1}]]
          lappend output {*}[earliest_group $group $pin $related $spreads $clock_slews latest]
          lappend output {*}[earliest_group $group $pin $related $spreads $clock_slews earliest]
          dict incr tally earliest_edges
        }
        set group_start -1
      }
    }
  }
  if {!$added} {
    fail "no cell in the models"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $output \n]
  close $handle
  return $tally
}

# One clock-to-output group under its 'when' condition, the delays of the
# earliest copy lowered row by row by the spread at that clock slew.
proc view_tables::earliest_group {group pin related spreads clock_slews which} {
  set condition [expr {$which eq "latest" ? $related : "!$related"}]
  set result {}
  set figure ""
  foreach line $group {
    regexp {^\s*(\w+)\(\w+\)\s*\{\s*$} $line -> figure
    if {[regexp {^(\s*)timing_type : \w+;} $line -> indent]} {
      lappend result $line "${indent}when : \"$condition\";"
      continue
    }
    if {$which eq "earliest" && $figure in {cell_rise cell_fall} && [string match *values(* $line]} {
      set edge [string range $figure 5 end]
      if {![regexp {^(\s*)values\((.*)\);\s*$} $line -> indent rows_text]} {
        fail "cannot read the delays of $pin: '[string trim $line]'"
      }
      set rows [regexp -all -inline {"[^"]*"} $rows_text]
      if {[llength $rows] != [llength $clock_slews]} {
        fail "$pin has [llength $rows] rows of clock-to-output for [llength $clock_slews] clock slews"
      }
      set lowered {}
      foreach row $rows j [lsearch -all $clock_slews *] {
        set spread_set [lindex $spreads $j]
        if {![dict exists $spread_set $pin $edge]} {
          fail "no earliest $edge arrival at $pin at clock slew [lindex $clock_slews $j]"
        }
        set spread [dict get $spread_set $pin $edge]
        set numbers [split [string trim $row \"] ,]
        lappend lowered [quote [lmap number $numbers {expr {[string trim $number] - $spread}}]]
      }
      lappend result "${indent}values([join $lowered {, }]);"
      continue
    }
    lappend result $line
  }
  return $result
}

# A clock-to-output group with every row of its delays and transitions
# moved by the block's own timing at each load less the row at tree_row.
proc view_tables::loaded_group {group pin loaded tree_row} {
  set result {}
  set figure ""
  set loads {}
  foreach line $group {
    regexp {^\s*(\w+)\(\w+\)\s*\{\s*$} $line -> figure
    if {[regexp {^\s*index_2\("([^"]*)"\);\s*$} $line -> numbers]} {
      set loads [lmap number [split $numbers ,] {format %.5f [string trim $number]}]
    }
    if {$figure ni {cell_rise cell_fall rise_transition fall_transition} || ![string match *values(* $line]} {
      lappend result $line
      continue
    }
    set edge [expr {[string match *rise* $figure] ? "rise" : "fall"}]
    set part [expr {[string match cell_* $figure] ? 0 : 1}]
    if {![regexp {^(\s*)values\((.*)\);\s*$} $line -> indent rows_text]} {
      fail "cannot read the $figure of $pin: '[string trim $line]'"
    }
    set rows [lmap row [regexp -all -inline {"[^"]*"} $rows_text] {
      lmap number [split [string trim $row \"] ,] {string trim $number}
    }]
    if {[llength [lindex $rows 0]] != [llength $loads]} {
      fail "the $figure of $pin has [llength [lindex $rows 0]] loads, its index [llength $loads]"
    }
    set shifts {}
    foreach load $loads number [lindex $rows $tree_row] {
      if {![dict exists $loaded $pin $edge $load]} {
        fail "no $edge timing of $pin at $load fF"
      }
      lappend shifts [expr {[lindex [dict get $loaded $pin $edge $load] $part] - $number}]
    }
    set moved [lmap row $rows {
      quote [lmap number $row shift $shifts {expr {$number + $shift}}]
    }]
    lappend result "${indent}values([join $moved {, }]);"
  }
  return $result
}
