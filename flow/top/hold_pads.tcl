# ============================================================================
# hold_pads.tcl
# Hold pads in front of missing endpoints, by database edits
# ============================================================================

# The resizer's hold repair stops on the link inputs into the skid buffers
# for its whole run (RSZ-0064) with 200 ps of setup to spare at SS, so the
# top pads its own hold misses. The missing loads of one net that lie close
# together share one delay cell at the middle of their pins, so that a link
# input bit can take one cell in front of its skid entries, not six. A cell
# goes in only where the endpoint keeps its delay at SS and 18 ps more of
# setup, and the endpoint gets the largest cell that it has setup for:
# HB2xp67 from 60 ps, HB1xp67 from 49 ps and BUFx2 from 41 ps. In the first
# release run of 1.1 the ports into the tiles kept 20 to 60 ps of setup at
# SS, too little for the HB2xp67 alone, and one of them, inj_valid into
# tile 3, missed hold by 4.5 ps at FF in sign-off. The cells' delays at a
# 20 ps input slew and a 1.44 fF load, from the kit's LVT Liberty, SS / FF:
# HB2xp67 41.7 / 23.7 ps, HB1xp67 30.5 / 16.7 ps, BUFx2 23.4 / 13.9 ps.

source /opt/signoff/sdc.tcl
set ::pad_master [[ord::get_db] findMaster HB2xp67_ASAP7_75t_L]
set ::pad_grades [list 60 $::pad_master \
                       49 [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] \
                       41 [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]]
foreach {setup master} $::pad_grades {
  if {$master eq "NULL"} {
    utl::error FLW 996 "a hold pad cell of the $setup ps grade is not in the libraries"
  }
}

# The pad cell for an endpoint with this setup slack at SS in ps, or "" when
# it has too little setup for any
proc pad_grade {setup} {
  foreach {wanted master} $::pad_grades {
    if {$setup >= $wanted} {
      return $master
    }
  }
  return ""
}

# The reference register of a clock's ports: the one that the SDC chose in
# this session, or else the one that the stage's written SDC names.
proc reference_pin {name} {
  set chosen ""
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set chosen $::clock_arrival::chosen($key)
  }
  if {$chosen ne ""} {
    return $chosen
  }
  set handle [open $::sdc_written]
  set text [read $handle]
  close $handle
  set pattern [format {-clock \[get_clocks \{%s\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $name]
  if {![regexp -- $pattern $text -> label]} {
    utl::error FLW 965 "no reference register of $name in $::sdc_written"
  }
  return [get_pins $label]
}

# The ports' reference register of a clock, in ps from the register nearest
# the mean at one corner. With both corners loaded the SDC picks the
# register nearest the mean at both together; sign-off loads one corner and
# picks the nearest at that corner.
proc reference_offset {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $corner]
  set nearest ""
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      set time [dict get $corners $corner]
      if {$nearest eq "" || abs($time - $mean) < abs($nearest - $mean)} {
        set nearest $time
      }
    }
  }
  set chosen [reference_pin $name]
  if {![dict exists $pins $chosen $corner]} {
    utl::error FLW 992 "no reference register of $name found at $corner"
  }
  return [expr {([dict get $pins $chosen $corner] - $nearest) * 1e12}]
}

proc port_margin {margin} {
  set offset 0.0
  foreach clock {clk aclk} {
    set value [reference_offset $clock fast]
    utl::info FLW 993 [format "%s: the ports' reference register stands %.1f ps from the one nearest the mean at FF" \
      $clock $value]
    set offset [expr {max($offset, $value)}]
  }
  return [expr {$margin + $offset}]
}

# A delay cell in front of some loads of a net, at the middle of their pins.
# Placed at the middle of a tile whose pin it fed, a cell was legalized into
# the margin and drove the wire back to the pin with 433 ps of slew.
proc insert_pad {net loads name {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::pad_master
  }
  set cell [odb::dbInst_create $block $master $name]
  set xs {}
  set ys {}
  foreach load $loads {
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $cell setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $cell setPlacementStatus PLACED
  set padded [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $padded
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $padded
}

# Loads further apart than this, in x plus y, get a cell each, since one
# delay cell is too weak for a long wire.
set ::pad_reach [ord::microns_to_dbu 30.0]

proc pin_spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The worst hold path of each endpoint under its margin: port_margin for
# paths from ports, margin for the rest. With "endpoint" each is given as
# its endpoint pin, with "points" as the names of its pins. Both are read
# while the path is at hand, since a path found earlier does not outlive
# later timing queries.
proc hold_misses {margin port_margin what} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $port_margin \
                  -group_path_count 5000 -endpoint_path_count 1] {
    set wanted $margin
    if {[get_ports -quiet [get_full_name [get_property $path startpoint]]] ne ""} {
      set wanted $port_margin
    }
    if {[get_property $path slack] < $wanted} {
      if {$what eq "endpoint"} {
        lappend misses [get_property $path endpoint]
      } else {
        lappend misses [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
      }
    }
  }
  return $misses
}

# One round: every endpoint under its margin is padded. Returns the number
# of cells put in.
proc pad_round {prefix margin port_margin} {
  set misses [hold_misses $margin $port_margin endpoint]
  set by_net {}
  set graded {}
  foreach pin $misses {
    set master [pad_grade [get_property $pin slack_max]]
    if {$master ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        dict lappend by_net [list [$iterm getNet] $master] $iterm
        dict incr graded [$master getName]
      }
    }
  }
  set added 0
  set loads 0
  dict for {key iterms} $by_net {
    lassign $key net master
    if {[pin_spread $iterms] <= $::pad_reach} {
      insert_pad $net $iterms ${prefix}_[incr ::pad_count] $master
      incr added
    } else {
      foreach iterm $iterms {
        insert_pad $net [list $iterm] ${prefix}_[incr ::pad_count] $master
        incr added
      }
    }
    incr loads [llength $iterms]
  }
  dict for {name count} $graded {
    utl::info FLW 997 "$count endpoints take $name"
  }
  utl::info FLW 964 "[llength $misses] endpoints under their margin, $loads padded on $added nets"
  return $added
}
set ::pad_count 0
