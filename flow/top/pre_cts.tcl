# ============================================================================
# pre_cts.tcl
# Clock gates, wire estimate and the top's own clk trunk
# ============================================================================

source [file join [file dirname [info script]] .. common pre_cts.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
