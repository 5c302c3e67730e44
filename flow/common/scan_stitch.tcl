# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

# Runs after global placement. Chain k runs from scan_in[k] to scan_out[k].
# Chains whose input already reaches a hardened block are left to it. Each
# chain holds the flops of one clock, and SDFH has only QN, so every flop
# inverts the shifted bit. The order, length and inversion parity of each
# chain go to REPORTS_DIR/scan_chains.txt for the shift simulation.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend found [list $index $bterm]
    }
  }
  set bterms {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend bterms [lindex $entry 1]
  }
  return $bterms
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port that reaches a register, through buffers and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Port buffers are BUFx2 of the flops' own threshold voltage
set flavour ""
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    break
  }
}
set ::buffer_master [$db findMaster "BUFx2_ASAP7_75t_$flavour"]
if {$::buffer_master eq "NULL"} {
  utl::error FLW 934 "No BUFx2 for the flavour '$flavour'"
}

# A port bit's name without its brackets, for the cells and nets made for
# it. Written as scan_in[0]_buffered, the name is read back as a bus bit from
# the SPEF and its parasitics are lost.
proc plain_name {bterm} {
  return [regsub -all {\[(\d+)\]} [$bterm getName] {_\1}]
}

proc new_buffer {name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  set core [$block getCoreArea]
  lassign $near x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::buffer_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The net that a port's own buffer drives, with a buffer added if the port
# has none, since every port of the block is buffered.
proc buffered_input {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] getName] eq [$::buffer_master getName] \
        || [string match BUF* [[[$load getInst] getMaster] getName]]} {
      return [net_of [[$load getInst] findITerm Y] "[plain_name $bterm]_buffered"]
    }
  }
  set buffer [new_buffer "[plain_name $bterm]_port_buffer" [pin_centre $bterm]]
  set inner [odb::dbNet_create $block "[plain_name $bterm]_buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Drives an output port from a net through a buffer of its own, in place of
# the tie cell that held it low.
proc drive_output {bterm source} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set driver [driver_of $net]
  set chain_end $bterm
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    set old $net
    $bterm disconnect
    set buffer [new_buffer "[plain_name $bterm]_port_buffer" [pin_centre $bterm]]
    set outer [odb::dbNet_create $block "[plain_name $bterm]_port"]
    $bterm connect $outer
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $outer
  }
  if {$old ne "NULL"} {
    set tie [driver_of $old]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] \
        && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old
    }
  }
}

# ----------------------------------------------------------------------------
# Chains and their flops
# ----------------------------------------------------------------------------
set inputs  [port_bits scan_in]
set outputs [port_bits scan_out]
if {[llength $inputs] == 0 || [llength $inputs] != [llength $outputs]} {
  utl::error FLW 930 "scan_in and scan_out ports do not pair up"
}

# A chain whose input already reaches a hardened block, directly or through
# the buffers that timing-driven placement may have put on the port, is that
# block's.
proc reaches_block {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [reaches_block [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

set free_chains {}
for {set chain 0} {$chain < [llength $inputs]} {incr chain} {
  if {![reaches_block [[lindex $inputs $chain] getNet] 0]} {
    lappend free_chains $chain
  }
}
if {![llength $free_chains]} {
  utl::error FLW 935 "Every scan chain is taken by a hardened block"
}

# Flops by clock port
set flops_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_of [clock_root $inst] [concat [list $inst] [centre $inst]]
  }
}
if {![dict size $flops_of]} {
  utl::error FLW 931 "No scan flops to stitch"
}
if {[dict exists $flops_of ""]} {
  utl::error FLW 936 "[llength [dict get $flops_of {}]] scan flops reach no clock port"
}

# Chains go to the clocks in proportion to their flops, at least one each,
# the largest clock taking the lowest chain numbers.
set by_size [lsort -integer -decreasing -index 1 \
  [lmap clock [dict keys $flops_of] {list $clock [llength [dict get $flops_of $clock]]}]]
if {[llength $by_size] > [llength $free_chains]} {
  utl::error FLW 937 "[llength $by_size] clocks for [llength $free_chains] free chains"
}
set total [tcl::mathop::+ {*}[lmap entry $by_size {lindex $entry 1}]]
set shares {}
foreach entry $by_size {
  lassign $entry clock count
  dict set shares $clock [expr {max(1, round(double([llength $free_chains]) * $count / $total))}]
}
set largest [lindex $by_size 0 0]
dict incr shares $largest [expr {[llength $free_chains] - [tcl::mathop::+ {*}[dict values $shares]]}]
if {[dict get $shares $largest] < 1} {
  utl::error FLW 938 "No chain left for $largest"
}
set chains_of {}
set next 0
foreach entry $by_size {
  set clock [lindex $entry 0]
  dict set chains_of $clock [lrange $free_chains $next [expr {$next + [dict get $shares $clock] - 1}]]
  incr next [dict get $shares $clock]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops of a share in strips square to an edge, taken from the west or east
# end and alternately out from the edge and back
set strip_width [ord::microns_to_dbu 4.0]

proc strip_order {part edge eastward strips} {
  set low  [lindex $part 0 1]
  set high [lindex $part end 1]
  set step [expr {double($high - $low + 1) / $strips}]
  set buckets {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    dict set buckets $strip {}
  }
  foreach flop $part {
    set strip [expr {min($strips - 1, int(([lindex $flop 1] - $low) / $step))}]
    dict lappend buckets $strip $flop
  }
  set sequence [expr {$eastward ? [lsort -integer [dict keys $buckets]] \
    : [lsort -integer -decreasing [dict keys $buckets]]}]
  set order {}
  set outward 1
  foreach strip $sequence {
    set away [expr {($edge eq "north") == $outward ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $away -index 2 [dict get $buckets $strip]] {
      lappend order [lindex $flop 0]
    }
    set outward [expr {!$outward}]
  }
  return $order
}

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set orders {}

dict for {clock group_chains} $chains_of {
  set group [dict get $flops_of $clock]

  # Chains that start and end on the same edge
  set north {}
  set south {}
  set crossing {}
  foreach chain $group_chains {
    lassign [pin_centre [lindex $inputs $chain]] input_x input_y
    set output_y [lindex [pin_centre [lindex $outputs $chain]] 1]
    if {($input_y > $middle) != ($output_y > $middle)} {
      lappend crossing $chain
    } elseif {$input_y > $middle} {
      lappend north [list $chain $input_x]
    } else {
      lappend south [list $chain $input_x]
    }
  }

  # The first half of the chains takes the flops of the north half of the
  # block and the rest the south half, each split west to east by count, in
  # the order of the chains' input pins. Inside its share a chain runs in
  # strips square to its edge, out from the edge and back, so it ends beside
  # its output pin.
  if {![llength $crossing]} {
    set by_height [lsort -integer -decreasing -index 2 $group]
    set north_count [expr {[llength $group] * [llength $north] / [llength $group_chains]}]
    set halves [list \
      north [lrange $by_height 0 [expr {$north_count - 1}]] $north \
      south [lrange $by_height $north_count end] $south]
    foreach {edge members edge_chains} $halves {
      set edge_chains [lsort -real -index 1 $edge_chains]
      set by_x [lsort -integer -index 1 $members]
      set count [llength $edge_chains]
      for {set share 0} {$share < $count} {incr share} {
        set chain [lindex $edge_chains $share 0]
        set part [lrange $by_x \
          [expr {[llength $by_x] * $share / $count}] \
          [expr {[llength $by_x] * ($share + 1) / $count - 1}]]
        set low  [lindex $part 0 1]
        set high [lindex $part end 1]
        set strips [expr {max(2, 2 * round(($high - $low) / (2.0 * $strip_width)))}]
        set input_x  [lindex [pin_centre [lindex $inputs $chain]] 0]
        set output_x [lindex [pin_centre [lindex $outputs $chain]] 0]
        dict set orders $chain [strip_order $part $edge [expr {$input_x <= $output_x}] $strips]
      }
    }
    continue
  }

  # Chains that enter on the north edge and leave on the south take bands of
  # rows from north to south in chain order. Each runs away from its pins
  # through the upper half of its band and comes back through the lower
  # half, so that it starts and ends beside them.
  if {[llength $crossing] != [llength $group_chains]} {
    utl::error FLW 939 "Chains on $clock mix edge-to-edge pins ($crossing) and same-edge pins\
      ([lmap entry [concat $north $south] {lindex $entry 0}]), die middle at $middle"
  }
  set by_height [lsort -integer -decreasing -index 2 $group]
  set count [llength $crossing]
  for {set share 0} {$share < $count} {incr share} {
    set chain [lindex $crossing $share]
    set part [lrange $by_height \
      [expr {[llength $by_height] * $share / $count}] \
      [expr {[llength $by_height] * ($share + 1) / $count - 1}]]
    set half [expr {[llength $part] / 2}]
    set upper [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set lower [lsort -integer -index 1 [lrange $part $half end]]
    set part [lsort -integer -index 1 $part]
    set input_x [lindex [pin_centre [lindex $inputs $chain]] 0]
    set eastward [expr {2 * $input_x <= [lindex $part 0 1] + [lindex $part end 1]}]
    set order {}
    foreach {edge members away} [list north $upper $eastward south $lower [expr {!$eastward}]] {
      set low  [lindex $members 0 1]
      set high [lindex $members end 1]
      set strips [expr {max(1, round(($high - $low) / double($strip_width)))}]
      lappend order {*}[strip_order $members $edge $away $strips]
    }
    dict set orders $chain $order
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s %9s" chain clock length inversion]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
dict for {chain order} $orders {
  set clocks [lsort -unique [lmap inst $order {clock_root $inst}]]
  if {[llength $clocks] != 1 || $clocks eq ""} {
    utl::error FLW 932 "Chain $chain mixes clocks or has an unclocked flop: $clocks"
  }

  set previous [buffered_input [lindex $inputs $chain]]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
  }
  drive_output [lindex $outputs $chain] $previous

  set length [llength $order]
  puts $report [format "%-6d %-6s %7d %9s" $chain $clocks $length [expr {$length % 2 ? "odd" : "even"}]]
  utl::info FLW 933 "Scan chain $chain: $length flops on $clocks, inversion [expr {$length % 2 ? "odd" : "even"}]"
}

puts $report ""
dict for {chain order} $orders {
  puts $report "chain $chain"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# Scan enable reaches every flop, so it gets a port buffer of its own too.
buffered_input [$block findBTerm scan_en]
