# ============================================================================
# abstract.tcl
# Routed tile views, one corner a session
# ============================================================================

# Run by tile.mk once per corner, with only that corner's Liberty loaded, so
# that each view keeps its own clock-to-output. The functional SDC is read
# without set_driving_cell, which write_timing_model would count into every
# arc, and without its case analysis on scan_en, so that the views keep the
# scan arcs for the top's shift mode.
source $::env(SCRIPTS_DIR)/load.tcl

set view $::env(VIEW_NAME)
set views $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common view_sdc.tcl]
write_view_sdc $::env(TILE_FUNC_SDC) $::env(RESULTS_DIR)/6_view_$view.sdc

# The early views come from the built tree with placement parasitics, so
# that the top can be placed and its tree tried before the tile is routed.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
load_design $stage.odb 6_view_$view.sdc
if {$stage eq "6_final"} {
  set reload [list read_spef $::env(RESULTS_DIR)/6_final.spef]
} else {
  set reload [list estimate_parasitics -placement]
}
{*}$reload
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock at this corner
# ----------------------------------------------------------------------------
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
utl::info FLW 941 [format "Corner %s: clock slew at most %.1f ps (%s)" $view $worst_slew $worst_pin]
report_clock_latency -digits 1

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The top drives the tile's pins through its own wires and clock trunk, with
# slower edges than the ideal ones that write_timing_model would otherwise
# assume. One model is written for each pair of a clock slew at the clk pin
# and a data slew at the other inputs, over the slew range of the
# integration notes, and view_tables merges them into one view whose setup,
# hold and clock-to-output figures are tables over those slews.
source [file join [file dirname [info script]] .. common view_tables.tcl]
set clock_slews $view_tables::clock_slews
set data_slews  $view_tables::data_slews
set written [view_tables::write_models clk $clock_slews $data_slews $view_tables::tree_slew \
  xbar_tile_$view xbar_tile $::env(RESULTS_DIR)/xbar_tile_$view $reload]
if {[catch {view_tables::merge $written $clock_slews $data_slews $view_tables::tree_slew $views/xbar_tile_$view.lib} tally]} {
  utl::error FLW 942 $tally
}
utl::info FLW 943 [format "%s view: tables over clock slews {%s} and data slews {%s} ps: %s" \
  $view $clock_slews $data_slews $tally]

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------
# Every layer the tile uses is blocked whole, pins included, except on M6
# between the straps inside the express band, which is left open for the
# top's wires. The detailed router reaches a pin under an obstruction of
# the whole layer; with the obstructions opened one pitch around each pin
# it found no access point for tile 0's cfg_in_data[52] (DRT-0073) in the
# top's global route of release 1.2's first release run.
if {$view ne "ss"} {
  exit
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set band_low  [ord::dbu_to_microns [[odb::dbIntProperty_find $block express_band_low] getValue]]
set band_high [ord::dbu_to_microns [[odb::dbIntProperty_find $block express_band_high] getValue]]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set open_gaps {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend open_gaps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set open_gaps [lsort -real -index 0 $open_gaps]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/xbar_tile_full.lef

set m6_rects {}
set y 0.0
foreach gap $open_gaps {
  lassign $gap low high
  lappend m6_rects [format "      RECT 0 %.3f %.3f %.3f ;" $y $die_width $low]
  set y $high
}
lappend m6_rects [format "      RECT 0 %.3f %.3f %.3f ;" $y $die_width $die_height]

set handle [open $::env(RESULTS_DIR)/xbar_tile_full.lef]
set text [read $handle]
close $handle
set output {}
set in_obs 0
set layer ""
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend output $line
    if {$layer eq "M6"} {
      lappend output {*}$m6_rects
    }
    continue
  }
  if {$in_obs && $layer eq "M6" && [regexp {^\s*RECT} $line]} {
    continue
  }
  lappend output $line
}
set handle [open $views/xbar_tile.lef w]
puts -nonewline $handle [join $output \n]
close $handle

utl::info FLW 940 "Views written to $views, M6 open in [llength $open_gaps] gaps of the band $band_low to $band_high um"
