# ============================================================================
# top_flow.sdc
# Quadrant top, flow constraints for both modes
# ============================================================================

source $::env(TOP_FUNC_SDC)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The flow leaves scan_en free, so that repair also meets hold on the shift
# paths from QN to SI. The sign-off modes hold it at 0 or 1.
unset_case_analysis [get_ports scan_en]

# Paths from scan_en itself are cut in the flow. It is a constant in both
# sign-off modes (0 in func, 1 in shift), so neither mode times them, and at
# the functional period they would hold back setup and hold repair.
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Shift paths
# ----------------------------------------------------------------------------
# SI is selected only while scan_en is 1: the sign-off's func mode holds
# scan_en at 0, and its shift mode times these paths at 10 ns, twelve clk
# periods. The top's chains cross the row, and at 833 ps their longest hops
# took the repair's effort, so the flow times setup into SI at twelve periods
# and keeps hold at the launching edge, as in shift. Both count periods of
# the capturing clock, since scan_in[35] is timed against clk and enters an
# aclk chain.
set_multicycle_path -setup -end 12 -to [get_pins -hierarchical */SI]
set_multicycle_path -hold -end 11 -to [get_pins -hierarchical */SI]
