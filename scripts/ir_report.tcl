# ============================================================================
# ir_report.tcl
# Power-virus IR report from the sign-off runs
# ============================================================================

package require json

set scale      1.25
set runs_root  $::env(IR_REPORT_RUNS)
set sum_log    $::env(IR_REPORT_SUM)
set commit     $::env(IR_REPORT_COMMIT)
set report_file $::env(IR_REPORT_OUT)
set rails      {VDD VSS}
set windows    {throughput transit}
set levels     {tile top}
set run_folder {tile,throughput tile tile,transit tile-transit top,throughput top top,transit top-transit}

proc fail {text} {
  puts "IR REPORT FAIL: $text"
  exit 1
}

proc need {condition text} {
  if {![uplevel 1 [list expr $condition]]} {
    fail $text
  }
}

proc read_text {file} {
  need {[file readable $file]} "cannot read $file"
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------
proc item_text {report check name file} {
  need {[dict exists $report checks $check items]} "$file has no $check check"
  foreach item [dict get $report checks $check items] {
    if {[dict get $item name] eq $name} {
      return [list [dict get $item status] [dict get $item text]]
    }
  }
  fail "$file: the $check check has no item $name"
}

proc check_notes {report check file} {
  need {[dict exists $report checks $check notes]} "$file: the $check check has no notes"
  return [dict get $report checks $check notes]
}

set reports {}
foreach level $levels {
  foreach window $windows {
    set file [file join $runs_root [dict get $run_folder $level,$window] report.json]
    if {[catch {json::json2dict [read_text $file]} report]} {
      fail "cannot parse $file"
    }
    dict set reports $level,$window $report
    dict set files $level,$window $file
  }
}

# The window of each run is found from its counted span against the bench's
# figures, which the level's whole run records.
foreach level $levels {
  set whole [dict get $reports $level,throughput]
  foreach window $windows {
    foreach edge {start end} {
      set key bench_${window}_${edge}_ns
      need {[dict exists $whole figures $key]} "[dict get $files $level,throughput] has no figure $key"
      dict set bounds $level,$window $edge [dict get $whole figures $key]
    }
  }
}

foreach key [dict keys $reports] {
  set report [dict get $reports $key]
  set file [dict get $files $key]
  lassign [split $key ,] level window

  # Workload and period
  lassign [item_text $report power total $file] status text
  need {[regexp {^(\S+) mW on the run (.+), mode (\S+), corner (\S+)$} $text -> total_mw workload mode corner]} \
    "$file: unreadable power total ($text)"
  lassign [item_text $report power period/clk $file] status text
  need {[regexp {runs clk at (\S+) ns} $text -> period]} "$file: unreadable clock period ($text)"
  lassign [item_text $report power annotated $file] status text
  need {[regexp {^(\S+) % \(at least \S+\), of (\d+) pins$} $text -> annotated pins]} \
    "$file: unreadable annotation share ($text)"

  # Counted span
  set span ""
  set tile_note ""
  foreach note [check_notes $report power $file] {
    regexp {activity is counted from (\S+) to (\S+) ns of the run's (\S+)} $note -> from to run_ns
    regexp {each xbar_tile counts with the (\S+) mW of its own run} $note -> tile_note
    if {[info exists from]} {
      set span [list $from $to $run_ns]
    }
  }
  need {[llength $span] == 3} "$file: the power check gives no counted span"
  unset from to
  lassign $span from to run_ns
  need {abs($from - [dict get $bounds $key start]) < 0.01 && abs($to - [dict get $bounds $key end]) < 0.01} \
    "$file counts $from to $to ns, not the $window window ([dict get $bounds $key start] to [dict get $bounds $key end] ns)"

  need {[dict exists $report figures power_mw]} "$file has no power_mw figure"
  set power_mw [dict get $report figures power_mw]
  foreach part {internal_power_mw switching_power_mw leakage_power_mw clock_power_mw macro_power_mw} {
    need {[dict exists $report figures $part]} "$file has no $part figure"
    dict set runs $key $part [dict get $report figures $part]
  }

  dict set runs $key workload $workload
  dict set runs $key mode $mode
  dict set runs $key corner $corner
  dict set runs $key period $period
  dict set runs $key annotated $annotated
  dict set runs $key pins $pins
  dict set runs $key from $from
  dict set runs $key to $to
  dict set runs $key cycles [expr {round(($to - $from) / $period)}]
  dict set runs $key power_mw $power_mw
  dict set runs $key tile_mw $tile_note
  dict set runs $key name [dict get $report name]

  # Drop of each rail
  set feed ""
  foreach note [check_notes $report ir $file] {
    regexp {^static, with ideal supplies: (.*)$} $note -> feed
  }
  need {$feed ne ""} "$file: the ir check does not say how the rails are fed"
  dict set runs $key feed $feed
  foreach rail $rails {
    lassign [item_text $report ir drop/$rail $file] status text
    need {$status in {pass fail}} "$file: drop/$rail was not measured ($status)"
    need {[regexp {^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)$} $text -> pct limit mv instance x y]} \
      "$file: unreadable drop/$rail ($text)"
    dict set runs $key $rail [dict create pct $pct limit $limit mv $mv instance [plain $instance] x $x y $y status $status]

    # The solver's own record of the power it spread over the rail
    set log [read_text [file join [file dirname $file] ir $rail.log]]
    need {[regexp {Total power\s*:\s*(\S+) W} $log -> watts]} "[file dirname $file]/ir/$rail.log gives no total power"
    need {abs(1000.0 * $watts - $power_mw) <= 0.01 * $power_mw} \
      "$file: the $rail solver drew [expr {1000.0 * $watts}] mW against the power check's $power_mw mW"
    need {[regexp {Average IR drop\s*:\s*(\S+) V} $log -> average]} "[file dirname $file]/ir/$rail.log gives no average drop"
    dict set runs $key $rail average_mv [expr {1000.0 * $average}]
    if {$rail eq "VDD"} {
      need {[regexp {Supply voltage\s*:\s*(\S+) V} $log -> supply] && $supply > 0} \
        "[file dirname $file]/ir/$rail.log gives no supply voltage"
      dict set runs $key supply $supply
    }
  }
}

# ----------------------------------------------------------------------------
# Summed drop, from the project's own check
# ----------------------------------------------------------------------------
set sum_text [read_text $sum_log]
foreach rail $rails {
  need {[regexp -line "^$rail\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)%\$" $sum_text -> tile_pct top_pct sum_pct scaled_pct limit_pct]} \
    "$sum_log has no row for $rail"
  dict set sums $rail [dict create tile $tile_pct top $top_pct sum $sum_pct scaled $scaled_pct limit $limit_pct]
}
need {[regexp -line {^IR SUM (PASS|FAIL)(.*)$} $sum_text -> sum_verdict sum_rest]} "$sum_log has no verdict"

# ----------------------------------------------------------------------------
# Switch core
# ----------------------------------------------------------------------------
# The tile keeps its switch cells under u_switch, and the tree names the
# buffers of the switch's gated clocks after those nets. At the top, each
# tile is one load at its centre, over the switch core.
set switch_pattern {^(u_switch/|clkbuf_\S*u_switch/)}
set tile_pattern   {^g_tile\[\d+\]\.u_tile$}

# The worse window of each level, by its larger rail drop
foreach level $levels {
  set worst_pct -1
  foreach window $windows {
    foreach rail $rails {
      if {[dict get $runs $level,$window $rail pct] > $worst_pct} {
        set worst_pct [dict get $runs $level,$window $rail pct]
        dict set pictured $level $window
      }
    }
  }
}

# Map grid in um a pixel, and pixels a grid step in the picture
set map_step {tile 1.0 top 1.0}
set map_zoom {tile 3 top 1}

foreach key [dict keys $runs] {
  lassign [split $key ,] level window
  set folder [file dirname [dict get $files $key]]
  set supply [dict get $runs $key supply]
  set drawn [expr {[dict get $pictured $level] eq $window}]
  foreach rail $rails {
    set file [file join $folder ir $rail.voltage.csv]
    need {[file readable $file]} "cannot read $file"
    set handle [open $file]
    set header [lmap field [split [string trim [gets $handle]] ,] {string trim $field}]
    foreach column {Instance {X location} {Y location} Voltage} {
      set index [lsearch -exact $header $column]
      need {$index >= 0} "$file has no column '$column'"
      set at($column) $index
    }
    set count 0
    set worst -1.0
    set place ""
    set cells {}
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      set instance [plain [lindex $fields $at(Instance)]]
      set x [lindex $fields $at(X\ location)]
      set y [lindex $fields $at(Y\ location)]
      set volts [lindex $fields $at(Voltage)]
      if {$instance eq ""} {
        continue
      }
      need {[string is double -strict $x] && [string is double -strict $y] && [string is double -strict $volts]} \
        "unreadable line in $file: $line"
      set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
      if {$drawn} {
        set cell [list [expr {int($x / [dict get $map_step $level])}] [expr {int($y / [dict get $map_step $level])}]]
        if {![dict exists $cells $cell] || [dict get $cells $cell] < $drop} {
          dict set cells $cell $drop
        }
      }
      set pattern [expr {$level eq "tile" ? $switch_pattern : $tile_pattern}]
      if {![regexp $pattern $instance]} {
        continue
      }
      incr count
      if {$drop > $worst} {
        set worst $drop
        set place [format "%s (%.2f, %.2f)" $instance $x $y]
      }
    }
    close $handle
    need {$count > 0} "no pin of the switch core in $file"
    dict set runs $key $rail core [dict create mv [expr {1000.0 * $worst}] pct [expr {100.0 * $worst / $supply}] place $place count $count]
    if {$drawn} {
      dict set maps $level $rail $cells
    }
  }
}

# ----------------------------------------------------------------------------
# Activity by register group
# ----------------------------------------------------------------------------
# Every register's output pin is looked up in the activity that the power
# check annotated. A register is clock-gated when its clock, through
# buffers and inverters, comes from an ICG; free-running when it comes from
# a clock port.
set groups {
  tile {
    {flit data}            {(^|\.)(\w+_)?flit\[}
    {ordering-table lines} {\.u_table\.g_entry\[\d+\]\.line\[}
    {ordering-table valid} {\.u_table\.entry_valid\[}
    {hash masks}           {^u_mask_chain\.copy\[}
  }
  top {
    {flit data}            {^u_(west|east)_end\.(u_\w+\.g_entry\[\d+\]\.data|\w*flit)\[|^u_express_\w+\.out_flit\[}
    {hash masks}           {^(u_axi_regs\.g_mask\[\d+\]\.value|u_load_engine\.copy)\[}
  }
}
set databases [dict create tile $::env(IR_REPORT_TILE_ODB) top $::env(IR_REPORT_TOP_ODB)]

proc clock_kind {net depth} {
  global kinds
  if {[dict exists $kinds $net]} {
    return [dict get $kinds $net]
  }
  set kind other
  if {[llength [$net getBTerms]]} {
    set kind free
  } elseif {$depth < 40} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        set kind gated
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set kind [clock_kind [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  dict set kinds $net $kind
  return $kind
}

proc read_activity {file} {
  set handle [open $file]
  set table {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set table [subst -nocommands -novariables $name] [list $density $duty]
    }
  }
  close $handle
  need {[dict size $table] > 0} "$file holds no activity"
  return $table
}

foreach level $levels {
  set db [odb::dbDatabase_create]
  need {[file readable [dict get $databases $level]]} "cannot read the $level database [dict get $databases $level]"
  odb::read_db $db [dict get $databases $level]
  set block [[$db getChip] getBlock]
  set kinds {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock ""
    set output_pin ""
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        set clock [$iterm getNet]
      } elseif {$pin in {QN Q} && [$iterm getNet] ne "NULL"} {
        set output_pin $pin
      }
    }
    if {$clock eq "" || $clock eq "NULL" || $output_pin eq ""} {
      continue
    }
    set name [string map {/ .} [plain [$inst getName]]]
    lappend registers [list $name.$output_pin [clock_kind $clock 0] [expr {$output_pin eq "QN"}]]
  }
  need {[llength $registers] > 0} "no register in the $level database"
  odb::dbDatabase_destroy $db

  foreach window $windows {
    set key $level,$window
    set activity [read_activity [file join [file dirname [dict get $files $key]] activity activity.tcl]]
    set period [dict get $runs $key period]
    set members {}
    foreach register $registers {
      lassign $register pin kind inverted
      need {[dict exists $activity $pin]} "$key: no activity for $pin"
      lassign [dict get $activity $pin] density duty
      if {$inverted} {
        set duty [expr {1.0 - $duty}]
      }
      set names [list "$kind registers"]
      foreach {group pattern} [dict get $groups $level] {
        if {[regexp $pattern $pin]} {
          lappend names $group
        }
      }
      foreach group $names {
        dict lappend members $group [list $density $duty]
      }
    }
    if {$level eq "tile"} {
      foreach port {0 1} {
        for {set bit 26} {$bit < 68} {incr bit} {
          set pin "inj_flit\[[expr {128 * $port + $bit}]\]"
          need {[dict exists $activity $pin]} "$key: no activity for $pin"
          dict lappend members {hash inputs} [dict get $activity $pin]
        }
      }
    }
    need {[dict exists $activity clk]} "$key: no activity for clk"
    dict set runs $key clock_toggles [expr {[lindex [dict get $activity clk] 0] * $period * 1e-9}]
    foreach group [concat [dict keys [dict get $groups $level]] {{gated registers} {free registers}} \
                     [expr {$level eq "tile" ? {{hash inputs}} : {}}]] {
      need {[dict exists $members $group]} "$key: no register in the group $group"
      set toggles 0.0
      set high 0.0
      foreach value [dict get $members $group] {
        set toggles [expr {$toggles + [lindex $value 0]}]
        set high [expr {$high + [lindex $value 1]}]
      }
      set count [llength [dict get $members $group]]
      dict set runs $key groups $group [dict create count $count \
        toggles [expr {$toggles / $count * $period * 1e-9}] high [expr {$high / $count}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------
# One PNG a level, VDD above VSS, each pixel the worst drop of the pins in
# it against the level's own limit: white at none, yellow at half, red at
# the limit, black above it. Grey has no pin.
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc colour {fraction} {
  if {$fraction < 0} {
    return [binary format ccc 200 200 200]
  }
  if {$fraction > 1.0} {
    return [binary format ccc 0 0 0]
  }
  if {$fraction < 0.5} {
    return [binary format ccc 255 255 [expr {int(255 * (1.0 - 2.0 * $fraction))}]]
  }
  return [binary format ccc 255 [expr {int(255 * (2.0 - 2.0 * $fraction))}] 0]
}

foreach level $levels {
  set window [dict get $pictured $level]
  set key $level,$window
  set step [dict get $map_step $level]
  set limit [expr {[dict get $runs $key VDD limit] / 100.0 * [dict get $runs $key supply]}]
  set width 0
  set height 0
  foreach rail $rails {
    foreach cell [dict keys [dict get $maps $level $rail]] {
      lassign $cell x y
      set width [expr {max($width, $x + 1)}]
      set height [expr {max($height, $y + 1)}]
    }
  }
  set zoom [dict get $map_zoom $level]
  set gap 4
  set rows {}
  foreach rail $rails {
    set cells [dict get $maps $level $rail]
    for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
      set row [binary format c 0]
      for {set x 0} {$x < $width} {incr x} {
        if {[dict exists $cells [list $x $y]]} {
          append row [string repeat [colour [expr {[dict get $cells [list $x $y]] / $limit}]] $zoom]
        } else {
          append row [string repeat [colour -1] $zoom]
        }
      }
      lappend rows {*}[lrepeat $zoom $row]
    }
    if {$rail eq "VDD"} {
      for {set y 0} {$y < $gap} {incr y} {
        lappend rows [binary format c 0][string repeat [binary format ccc 255 255 255] [expr {$width * $zoom}]]
      }
    }
  }
  set image [file join [file dirname $report_file] [file rootname [file tail $report_file]]_$level.png]
  set handle [open $image wb]
  puts -nonewline $handle [binary format H* 89504e470d0a1a0a]
  puts -nonewline $handle [png_chunk IHDR [binary format IIccccc [expr {$width * $zoom}] [llength $rows] 8 2 0 0 0]]
  puts -nonewline $handle [png_chunk IDAT [zlib compress [join $rows {}] 9]]
  puts -nonewline $handle [png_chunk IEND {}]
  close $handle
  dict set pictures $level [list $image [expr {$width * $zoom}] [llength $rows] $limit]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      if {[llength $widths] <= $column} {
        lappend widths 0
      }
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  set index 0
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
    if {$index == 0} {
      lappend lines $rule
    }
    incr index
  }
  lappend lines $rule
  return [join $lines \n]
}

proc heading {text mark} {
  return "$text\n[string repeat $mark [string length $text]]"
}

set tile_tp [dict get $runs tile,throughput]
set top_tp  [dict get $runs top,throughput]
set lines {}
lappend lines ".. Written by scripts/ir_report.tcl (make ir-report) from the sign-off runs under build/signoff."
lappend lines ".. Edit the script, not this file."
lappend lines ""
lappend lines [string repeat = 27]
lappend lines "Power-virus IR drop report"
lappend lines [string repeat = 27]
lappend lines ""
lappend lines "This report is generated by \`\`make ir-report\`\` from the sign-off runs of both levels and both"
lappend lines "power windows, on the routed databases of commit $commit (tile and top at the same commit). Every"
lappend lines "figure is taken from those runs' reports, solver logs, voltage files and annotated activity,"
lappend lines "and the summed drop is that of \`\`scripts/ir_sum.tcl\`\`. Figures marked (e) rest on an estimate,"
lappend lines "which section 5 names."
lappend lines ""

# Load
lappend lines [heading "1 Load" =]
lappend lines ""
lappend lines "The load is the testbench's \`\`[dict get $tile_tp workload]\`\` run on each level's final netlist, with"
lappend lines "\`\`clk\`\` at [dict get $tile_tp period] ns. It is the specification's power virus: every core"
lappend lines "input injects every cycle with alternating data, every ordering table stays full while the slices"
lappend lines "return a completion each cycle, and the hash inputs change with every flit. Its throughput"
lappend lines "window moves four flits a cycle through every tile, with the express channel idle. Its transit"
lappend lines "window keeps tiles 1 to 6 at four flits a cycle and the end tiles at three, and moves one flit a"
lappend lines "cycle each way on the express channel. Sign-off annotated the activity"
lappend lines "of each window on the pins below, and counted power at the [dict get $tile_tp corner] corner in"
lappend lines "the [dict get $tile_tp mode] mode. The tile's activity is that of tile 3 in the top's run."
lappend lines ""
lappend lines "The windows of the run are these."
lappend lines ""
set rows {{Level Window {From (ns)} {To (ns)} Cycles {Annotated pins}}}
foreach level $levels {
  foreach window $windows {
    set run [dict get $runs $level,$window]
    lappend rows [list $level $window [format %.3f [dict get $run from]] [format %.3f [dict get $run to]] \
      [dict get $run cycles] [format "%s%% of %d" [dict get $run annotated] [dict get $run pins]]]
  }
}
lappend lines [table $rows]
lappend lines ""
lappend lines "The mean toggle rate of each register group is given below in transitions per \`\`clk\`\` cycle"
lappend lines "at the register's output (the clock itself makes 2), with the mean share of time that the"
lappend lines "register holds 1 where that shows the load. A register is clock-gated when its clock comes from an ICG through"
lappend lines "buffers, and free-running when it comes from a clock port. Hash inputs are the 42 line-address"
lappend lines "bits of each injected flit at the inject ports. The hash masks are loaded before the windows and"
lappend lines "hold still, as the specification's load intends."
lappend lines ""
set rows {{Level Group Registers {Throughput toggles} {Transit toggles} {Share at 1}}}
foreach level $levels {
  set names [concat [dict keys [dict get $groups $level]] [expr {$level eq "tile" ? {{hash inputs}} : {}}] \
               {{gated registers} {free registers}}]
  foreach group $names {
    set first [dict get $runs $level,throughput groups $group]
    set second [dict get $runs $level,transit groups $group]
    set label [string map {{gated registers} {clock-gated registers} {free registers} {free-running registers}} $group]
    set high [expr {$group eq "ordering-table valid" ? [format "%.3f / %.3f" [dict get $first high] [dict get $second high]] : ""}]
    lappend rows [list $level $label [dict get $first count] [format %.3f [dict get $first toggles]] \
      [format %.3f [dict get $second toggles]] $high]
  }
}
lappend lines [table $rows]
lappend lines ""

# Drop table
lappend lines [heading "2 Power and drop" =]
lappend lines ""
lappend lines "Each rail is solved statically by sign-off with the kit's resistances, at the window's mean"
lappend lines "power. The tile is fed over its M6 supply pins, the top along each bump's 16 um pad on the M9"
lappend lines "straps under it (\`\`signoff/top_bumps.toml\`\`). Power is the level's whole power, the same for"
lappend lines "both rails, and at the top it holds each tile's own power. The limits are the levels' shares of the"
lappend lines "specification's 3% at 1.25 times power."
lappend lines ""
set rows {{Level Window Rail {Power (mW)} {Worst (mV)} {Worst (%)} Limit {Worst place} {Mean (mV)}}}
foreach level $levels {
  foreach window $windows {
    set run [dict get $runs $level,$window]
    foreach rail $rails {
      set drop [dict get $run $rail]
      set mark [expr {$level eq "top" ? " (e)" : ""}]
      set verdict [expr {[dict get $drop status] eq "fail" ? " over" : ""}]
      lappend rows [list $level $window $rail [format %.2f [dict get $run power_mw]] \
        [format %.2f [dict get $drop mv]]$mark [format %.3f [dict get $drop pct]]$mark$verdict \
        "[dict get $drop limit]%" \
        "[dict get $drop instance] ([dict get $drop x], [dict get $drop y])" \
        [format %.2f [dict get $drop average_mv]]]
    }
  }
}
lappend lines [table $rows]
lappend lines ""
foreach level $levels {
  foreach window $windows {
    set run [dict get $runs $level,$window]
    foreach rail $rails {
      if {[dict get $run $rail status] eq "fail"} {
        lappend lines "The $level's $rail drop in the $window window is over its level's limit, and the sign-off run"
        lappend lines "\`\`[dict get $run name]\`\` lists it as open."
        lappend lines ""
      }
    }
  }
}

# Switch core
lappend lines [heading "3 Switch core" =]
lappend lines ""
lappend lines "The tile's switch cells are those under \`\`u_switch\`\`, with the clock buffers that the tree"
lappend lines "names after the switch's gated clocks (\`\`clkbuf_*u_switch/*\`\`). Their worst drop in the tile's"
lappend lines "own run is given below, with the top's drop at the tiles. The top's voltage file gives each tile"
lappend lines "one load node, at its centre over the switch. The stack is the two added and scaled by 1.25."
lappend lines ""
set rows {{Window Rail {Tile switch (mV)} {Tile switch (%)} {Worst switch pin} {Top at tile (%)} {Worst tile} {Stack at 1.25x (%)}}}
foreach window $windows {
  foreach rail $rails {
    set tile_core [dict get $runs tile,$window $rail core]
    set top_core [dict get $runs top,$window $rail core]
    lappend rows [list $window $rail [format %.2f [dict get $tile_core mv]] [format %.3f [dict get $tile_core pct]] \
      [dict get $tile_core place] [format "%.3f (e)" [dict get $top_core pct]] [lindex [dict get $top_core place] 0] \
      [format "%.3f (e)" [expr {$scale * ([dict get $tile_core pct] + [dict get $top_core pct])}]]]
  }
}
lappend lines [table $rows]
lappend lines ""
lappend lines "The switch group holds [dict get $runs tile,throughput VDD core count] of the tile's supply pins on each rail."
lappend lines ""

# Sum
lappend lines [heading "4 Tile and top summed" =]
lappend lines ""
lappend lines "A cell in a tile sees the tile's drop on top of the top's drop at that tile, so the two add."
lappend lines "\`\`scripts/ir_sum.tcl\`\` takes the worse window of each level and rail, adds the two levels and"
lappend lines "scales the sum by 1.25. Its rows are repeated here."
lappend lines ""
set rows {{Rail {Tile (%)} {Top (%)} {Sum (%)} {At 1.25x (%)} Limit}}
foreach rail $rails {
  set sum [dict get $sums $rail]
  lappend rows [list $rail [dict get $sum tile] "[dict get $sum top] (e)" "[dict get $sum sum] (e)" \
    "[dict get $sum scaled] (e)" "[dict get $sum limit]%"]
}
lappend lines [table $rows]
lappend lines ""
lappend lines "Its verdict: \`\`IR SUM $sum_verdict[string trimright $sum_rest]\`\`."
lappend lines ""

# Method
lappend lines [heading "5 Method and estimates" =]
lappend lines ""
lappend lines "The factor of 1.25 is applied to the drop, not to the simulation. The static solve is linear in"
lappend lines "the cells' currents, and those are the window's power over the supply, so 1.25 times the power"
lappend lines "gives exactly 1.25 times every drop. Each level is held to its own share at 1 times, the tile"
lappend lines "to [dict get $tile_tp VDD limit]% and the top to [dict get $top_tp VDD limit]%, whose sum at 1.25 times is the specification's 3%."
lappend lines ""
lappend lines "These figures rest on estimates, and are marked (e):"
lappend lines ""
lappend lines "- The top's solver takes each tile's whole power as one load, with one node at the tile's"
lappend lines "  centre, so the top's drop at the tiles reads higher than the tile's spread load would give."
set tile_mw [dict get $runs top,transit tile_mw]
lappend lines "- Each tile counts at the top with the $tile_mw mW of the tile's own sign-off run, which is the"
lappend lines [format "  throughput window, also in the transit window, where the tile's own transit run gives %.2f mW." \
  [dict get $runs tile,transit power_mw]]
lappend lines "- All tiles are loaded as tile 3, whose activity gives the tile's power."
lappend lines ""
lappend lines "Power is counted at the typical corner, as sign-off does, from a run without cell delays, so"
lappend lines "glitch power is left out. No figure rests on an abstract or typical-only SRAM model, since the"
lappend lines "block has no SRAM."
lappend lines ""

# Maps
lappend lines [heading "6 Drop maps" =]
lappend lines ""
lappend lines "Each level's worse window is drawn below, VDD above VSS. A pixel holds the worst drop of the"
lappend lines "cell pins inside it against the level's own limit: white at none, yellow at half the limit, red"
lappend lines "at the limit and black above it. Grey pixels hold no cell pin, so the tiles show grey in the"
lappend lines "top's map, with the one point at their centres where the top draws their load."
lappend lines ""
foreach level $levels {
  lassign [dict get $pictures $level] image width height limit
  set window [dict get $pictured $level]
  lappend lines ".. figure:: [file tail $image]"
  lappend lines "   :width: [expr {min($width, 700)}]px"
  lappend lines ""
  lappend lines [format "   The %s in the %s window, in squares of %.1f um, red at %.2f mV." $level $window \
    [dict get $map_step $level] [expr {1000.0 * $limit}]]
  lappend lines ""
}

set handle [open $report_file w]
puts $handle [string trimright [join $lines \n]]
close $handle
puts "IR REPORT PASS: $report_file, pictures [join [lmap level $levels {file tail [lindex [dict get $pictures $level] 0]}] {, }]"
