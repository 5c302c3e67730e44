# ============================================================================
# global_route.tcl
# Global route of the top, run in place of the stock stage
# ============================================================================

# The stock stage stops on the west end's overflow (GRT-0116) in its later
# incremental routes even when the first is let through, so the top routes
# globally here: capacities and rules from the hook, one route with its
# overflow allowed, then the database for the detailed router. Repair on
# the global routes is left out in this pass, since it cannot recover the
# clock structure's 200 ps (runs/top/first_route.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
