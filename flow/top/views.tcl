# ============================================================================
# views.tcl
# Hand-off views of the routed top, one corner a session
# ============================================================================

# Run by top.mk once per corner with only that corner's Liberty loaded, so
# that each view keeps its own clock-to-output. The functional SDC is read
# without set_driving_cell, which write_timing_model would count into every
# arc, and without its case analysis on scan_en, so that the views keep the
# scan arcs.
source $::env(SCRIPTS_DIR)/load.tcl

set view  $::env(VIEW_NAME)
set views $::env(VIEW_DIR)

source [file join [file dirname [info script]] .. common view_sdc.tcl]
write_view_sdc $::env(TOP_FUNC_SDC) $::env(RESULTS_DIR)/6_view_$view.sdc

set ::clock_tree_built 1
load_design 6_final.odb 6_view_$view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# Setup, hold and clock-to-output as tables over the slews at the clock and
# data inputs, with the top's derates in the checks, as in the tile's views
source [file join [file dirname [info script]] .. common view_tables.tcl]
set clock_slews $view_tables::clock_slews
set data_slews  $view_tables::data_slews
set written [view_tables::write_models {clk aclk} $clock_slews $data_slews $view_tables::tree_slew \
  xbar_top_$view xbar_top $::env(RESULTS_DIR)/xbar_top_$view \
  [list read_spef $::env(RESULTS_DIR)/6_final.spef] {quadrant_id*}]
if {[catch {view_tables::merge $written $clock_slews $data_slews $view_tables::tree_slew \
      $views/xbar_top_$view.lib} tally]} {
  utl::error FLW 888 $tally
}
utl::info FLW 889 [format "%s view: tables over clock slews {%s} and data slews {%s} ps: %s" \
  $view $clock_slews $data_slews $tally]

if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/xbar_top.lef
}
