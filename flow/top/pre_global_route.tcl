# ============================================================================
# pre_global_route.tcl
# Global route layer capacities of the top
# ============================================================================

# The platform's quarter off every layer, as in the tile. Over the tiles
# the abstract leaves only the M6 band and M7 free.
set_global_routing_layer_adjustment M2-M7 0.25

# The west end overflows where its nets meet tile 0, and 20 rounds of rip-up
# took it only from 2,317 to 1,806 congested cells (runs/top/first_route.rst).
# The run goes on to the detailed router with that overflow after 10 rounds,
# so that the top gets a first whole sign-off run; the floorplan that
# removes it is open.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion"
