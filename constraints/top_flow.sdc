# ============================================================================
# top_flow.sdc
# Quadrant top, flow constraints for both modes
# ============================================================================

source $::env(TOP_FUNC_SDC)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The flow's constraints differ from the sign-off modes only in this
# section. The flow leaves scan_en free, so that repair sees the functional
# paths and the shift paths from QN to SI together, and meets setup and hold
# on both at the functional period. The sign-off modes hold it at 0 (func)
# or 1 (shift), and shift times the same paths at its slower clock.
unset_case_analysis [get_ports scan_en]

# Paths from scan_en itself are cut in the flow. It is a constant in both
# sign-off modes (0 in func, 1 in shift), so neither mode times them, and at
# the functional period they would hold back setup and hold repair.
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# Flow only. The end units' queue and skid read selects, one buffer to 62
# and to 85 loads, routed up to 24 ps slower than the global routes had
# them (release 1.1 run, u_east_end/link_out_flit), since the repair only
# buffered them for slew. With a fanout limit the design repair builds them
# into trees.
set_max_fanout 32 [current_design]
