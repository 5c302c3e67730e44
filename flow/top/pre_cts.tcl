# ============================================================================
# pre_cts.tcl
# Clock wire estimate of the top's trees
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, about M2's, while the
# trees are routed on M4 to M7. M5's figures are used for the estimate.
set_wire_rc -clock -layer M5
