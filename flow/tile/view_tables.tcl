# ============================================================================
# view_tables.tcl
# Timing views with the tile's figures in tables over clock and data slew
# ============================================================================

# write_timing_model gives each input's setup and hold, the clock tree path
# and each output's clock-to-output at the one slew that the constraints set
# on each port, so a view written at ideal slews reads the top's slower
# edges at the tile's pins too early: a slow data edge costs setup inside
# the tile, a slow clock edge delays the tile's registers. view_tables merges
# one model for each pair of a clock slew and a data slew into one view in
# which those figures are tables over the slews, and gives each setup and
# hold figure the tile's own 5% late and early derates that the model
# writer sets aside: with the figure v and the latest clock insertion C at
# that clock slew, setup becomes 1.05 v + 0.1 C and hold 0.95 v + 0.1 C.
# The clock tree paths stay scalar, from the model at the first clock and
# data slews: the top's clock balancing and its hold cause record read the
# tile's insertion from them, against a tile lead chosen on views written
# at ideal slews, while the top's timing reads the slew of its clock edge
# through the tables of the checks and of clock-to-output.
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

# The numbers of a values("...") line of one row, or an empty list.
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

# Writes one model of the loaded design for each pair of a clock slew at the
# port clk and a data slew at every other input, named PREFIX_cC_dD.lib, and
# returns them in the order that merge takes.
proc view_tables::write_models {clock_slews data_slews library cell prefix} {
  set models {}
  foreach clock_slew $clock_slews {
    set row {}
    foreach data_slew $data_slews {
      set_input_transition $data_slew [all_inputs -no_clocks]
      set_input_transition $clock_slew [get_ports clk]
      set model ${prefix}_c${clock_slew}_d${data_slew}.lib
      write_timing_model -library_name $library -cell_name $cell $model
      lappend row $model
    }
    lappend models $row
  }
  return $models
}

proc view_tables::merge {models clock_slews data_slews target} {
  variable checks_late
  variable checks_early
  variable clock_paths
  variable edges

  if {[llength $models] != [llength $clock_slews] || [llength $clock_slews] < 2} {
    fail "[llength $models] rows of models for [llength $clock_slews] clock slews"
  }
  set texts {}
  foreach models_row $models {
    if {[llength $models_row] != [llength $data_slews] || [llength $data_slews] < 2} {
      fail "[llength $models_row] models for [llength $data_slews] data slews"
    }
    lappend texts [lmap file $models_row {read_lines $file}]
  }
  set reference [lindex $texts 0 0]
  set count [llength $reference]
  set shape [lmap line $reference {regsub -all {values\([^)]*\)} $line {values()}}]
  foreach text_row $texts {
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

  # Insertion at each clock slew: the latest rise of max_clock_tree_path.
  set insertion {}
  set kind ""
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $reference $i]
    if {[regexp {timing_type : (\w+);} $line -> kind]} continue
    if {$kind eq "max_clock_tree_path" && [regexp {^\s*cell_rise\(scalar\)} $line]} {
      set insertion [lmap j [lsearch -all $clock_slews *] {lindex [{*}$at $j 0 [expr {$i + 1}]] 0}]
      break
    }
  }
  if {[llength $insertion] != [llength $clock_slews]} {
    fail "no max_clock_tree_path in the models"
  }

  set clock_index "index_1([quote $clock_slews]);"
  set data_index  "index_1([quote $data_slews]);"
  set output {}
  set templates {}
  set added 0
  set kind ""
  set tally [dict create checks 0 clock_paths 0 edges 0 data 0]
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

    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set kind combinational
    }
    regexp {timing_type : (\w+);} $line -> kind

    # A figure: scalar, or a table over load.
    if {[regexp {^(\s*)(\w+)\(scalar\)\s*\{\s*$} $line -> indent figure]} {
      set late  [expr {$kind in $checks_late}]
      set early [expr {$kind in $checks_early}]
      if {$late || $early} {
        set factor [expr {$late ? 1.05 : 0.95}]
        set rows {}
        foreach j [lsearch -all $clock_slews *] {
          lappend rows [quote [lmap k [lsearch -all $data_slews *] {
            expr {$factor * [lindex [{*}$at $j $k [expr {$i + 1}]] 0] + 0.1 * [lindex $insertion $j]}
          }]]
        }
        lappend output "$indent$figure\(xbar_check\) \{" "$indent  $clock_index" \
          "$indent  index_2([quote $data_slews]);" "$indent  values([join $rows {, }]);"
        dict incr tally checks
      } elseif {$kind in $clock_paths} {
        lappend output $line [lindex $reference [expr {$i + 1}]]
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
      incr i 2
      continue
    }
    if {[string match *values(* $line]} {
      fail "values at line [expr {$i + 1}] outside a figure that the merge knows"
    }
    lappend output $line
  }
  if {!$added} {
    fail "no cell in the models"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $output \n]
  close $handle
  return $tally
}
