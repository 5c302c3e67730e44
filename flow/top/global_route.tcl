# ============================================================================
# global_route.tcl
# Global route and repair of the top, run in place of the stock stage
# ============================================================================

# The stock stage stops in its incremental routes (GRT-0116) when any
# overflow is left, so the top routes globally here with its overflow
# allowed, then repairs on the global routes and routes the changes again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] express_routes.tcl]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
express_band_routes

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
express_band_routes

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
express_band_routes

# Setup repair takes out buffers that the first design repair put in, and
# left 63 pins over the slew limit, on the register block's address decode
# and the east end's scan enable. The design repair runs once more on the
# routes after it, with a quarter of the limit in hand for the detailed
# routes: in release 1.0 the end units' queue selects, read at 0.29 ns on
# the global routes with a tenth in hand, came to 0.359 ns once routed,
# 1.24 times as much. Its buffers cost the long quadrant_id nets 22 ps of
# setup, so setup is repaired once more without removing buffers.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -verbose
# aclk's paths, the register block's, are repaired with TOP_ACLK_SETUP_MARGIN
# more of clock uncertainty, which is then set back to the SDC's figure.
set handle [open $::env(TOP_FUNC_SDC)]
set text [read $handle]
close $handle
if {![regexp {set_clock_uncertainty -setup +([0-9.]+) +\[all_clocks\]} $text -> uncertainty]} {
  utl::error FLW 962 "no setup uncertainty for all clocks in $::env(TOP_FUNC_SDC)"
}
set_clock_uncertainty -setup [expr {$uncertainty + $::env(TOP_ACLK_SETUP_MARGIN)}] [get_clocks aclk]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
set_clock_uncertainty -setup $uncertainty [get_clocks aclk]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt
express_band_routes

# Hold is padded here, before the detailed route, so that the ECO stage is
# left with few misses. Paths from ports take the ECO stage's margin, the
# drift of their hold from global route to sign-off that the hold record
# measured (runs/top/hold_causes.rst), and the distance between the SDC's
# reference register and sign-off's; other paths take the ECO stage's
# margin. Each round is routed again and measured on the new global routes.
set ::sdc_written $::env(RESULTS_DIR)/4_cts.sdc
source [file join [file dirname [info script]] hold_pads.tcl]
set drift 5
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -global_routing
  set port_margin [port_margin [expr {$::env(HOLD_SLACK_MARGIN) + $drift}]]
  global_route -start_incremental
  set added [pad_round route_hold_pad $::env(HOLD_SLACK_MARGIN) $port_margin]
  utl::info FLW 966 "global route hold round $round: $added delay cells"
  detailed_placement
  global_route -end_incremental -allow_congestion
  express_band_routes
  if {$added == 0} {
    break
  }
}

# The pads, and the placement moves that make room for them, cost setup on
# other paths. In the release 1.1 run on eaeab2f the last setup repair above
# left +0.2 ps, and after three rounds of pads setup read -6.3 ps from the
# east end's express FIFO into link_out_flit and -6.0 ps from s_axi_araddr
# into s_axi_rdata. Setup is repaired once more with the pads in place and
# the same aclk margin; buffers, the pads among them, are not removed.
# Estimated on the global routes alone, the pads' database edits left the
# estimator's set of changed nets standing and the repair stopped on
# EST-0104 (inconsistent parasitics state); an estimate from the placement
# first empties that set. Should the repair still refuse, the stage goes on
# without it and says so.
estimate_parasitics -placement
estimate_parasitics -global_routing
set_clock_uncertainty -setup [expr {$uncertainty + $::env(TOP_ACLK_SETUP_MARGIN)}] [get_clocks aclk]
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
               -skip_buffer_removal -verbose} message]} {
  utl::warn FLW 955 "setup repair after the hold pads did not run: $message"
}
set_clock_uncertainty -setup $uncertainty [get_clocks aclk]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
express_band_routes

# The guides in the database are written when an incremental route ends, so
# one more round with no change stores the spans' own routes. Its report
# lists the edges still overflowing, which the detailed route then meets.
set congestion $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $congestion
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflowing 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  set overflowing [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
utl::info FLW 963 "global route ends with $overflowing overflowing edges"

estimate_parasitics -global_routing
puts "After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source [file join [file dirname [info script]] report_express.tcl]

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
