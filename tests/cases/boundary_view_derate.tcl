# ============================================================================
# boundary_view_derate.tcl
# Bad input: one tile's early delays cut on the views
# ============================================================================

# Sourced in the view sessions only. An early derate of 0.70 in place of
# 0.95 on tile 7 takes about a quarter off its clock-to-output in hold, so
# its outputs into the east end read far less hold on the views than flat.
set_timing_derate -early -cell_delay 0.70 [get_cells {g_tile[7].u_tile}]
