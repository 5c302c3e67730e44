# ============================================================================
# slvt_share.tcl
# SLVT share of the cells over the whole block
# ============================================================================

set limit_pct 28.0
set stages    {6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place}

proc fail {text} {
  puts "SLVT SHARE FAIL: $text"
  exit 1
}

proc newest_database {level} {
  set newest ""
  set newest_time 0
  foreach stage $::stages {
    set file build/$level/results/asap7/$level/base/$stage.odb
    if {[file readable $file] && [file mtime $file] > $newest_time} {
      set newest $file
      set newest_time [file mtime $file]
    }
  }
  return $newest
}

proc database_of {level variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set file $::env($variable)
  } else {
    set file [newest_database $level]
  }
  if {$file eq "" || ![file readable $file]} {
    fail "no $level database ($file)"
  }
  return $file
}

# Counts of one level's own standard cells, and its hardened blocks by master.
proc count_cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set total 0
  set slvt 0
  set blocks {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} \
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $total $slvt $blocks]
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
set tile_file [database_of tile CHECK_TILE_ODB]
set top_file  [database_of top CHECK_TOP_ODB]

lassign [count_cells $tile_file] tile_total tile_slvt
lassign [count_cells $top_file] top_total top_slvt top_blocks

if {$tile_total == 0 || $top_total == 0} {
  fail "a database without cells"
}
set copies [expr {[dict exists $top_blocks xbar_tile] ? [dict get $top_blocks xbar_tile] : 0}]
if {$copies != 8} {
  fail "the top holds $copies tiles, not 8"
}

set whole_total [expr {$copies * $tile_total + $top_total}]
set whole_slvt  [expr {$copies * $tile_slvt + $top_slvt}]

proc share {slvt total} {
  return [expr {100.0 * $slvt / $total}]
}

puts [format "%-14s %-58s %9s %9s %8s" level database cells slvt share]
puts [format "%-14s %-58s %9d %9d %7.2f%%" tile $tile_file $tile_total $tile_slvt [share $tile_slvt $tile_total]]
puts [format "%-14s %-58s %9d %9d %7.2f%%" "top, own" $top_file $top_total $top_slvt [share $top_slvt $top_total]]
puts [format "%-14s %-58s %9d %9d %7.2f%%" whole "8 tiles and the top" $whole_total $whole_slvt [share $whole_slvt $whole_total]]

set misses {}
foreach {level slvt total} [list tile $tile_slvt $tile_total "the top's own cells" $top_slvt $top_total \
    "the whole block" $whole_slvt $whole_total] {
  if {[share $slvt $total] > $limit_pct} {
    lappend misses [format "%s %.2f%%" $level [share $slvt $total]]
  }
}
if {[llength $misses]} {
  fail "over the limit of [format %.0f $limit_pct]%: [join $misses {, }]"
}
puts [format "SLVT SHARE PASS: %.2f%% of %d cells, each level under %.0f%%" \
  [share $whole_slvt $whole_total] $whole_total $limit_pct]
