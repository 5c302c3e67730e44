# ============================================================================
# view_sdc.tcl
# Functional constraints trimmed for timing views
# ============================================================================

# write_timing_model counts set_driving_cell into every arc, and case
# analysis on scan_en would drop the scan arcs that the top's shift mode
# needs, so both are left out of the SDC that the views are written from.
# The model writer sets output loads aside, and the earliest clock-to-output
# arrivals that view_tables measures beside it must see the same pins, so
# set_load goes too.
proc write_view_sdc {source target} {
  set handle [open $source]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $target w]
  foreach line $lines {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni {set_driving_cell set_case_analysis set_load}} {
      puts $handle $line
    }
  }
  close $handle
}
