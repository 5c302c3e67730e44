# ============================================================================
# signoff_libs.tcl
# Liberty list of one sign-off timing session
# ============================================================================

# The sign-off's sta.tcl of a mode and corner names every Liberty file that
# it read, the tile views and its own copies of the sequential libraries
# among them. Stops with an error when the list is missing.
proc signoff_libraries {sta_file} {
  set handle [open $sta_file]
  set libs_line ""
  foreach line [split [read $handle] \n] {
    if {[string match "set ::so::libs *" $line]} {
      set libs_line $line
    }
  }
  close $handle
  if {![regexp {^set ::so::libs (\[list .*\])$} $libs_line -> libs_words]} {
    error "$sta_file: no Liberty list"
  }
  return [subst $libs_words]
}
