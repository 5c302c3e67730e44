# ============================================================================
# view_late_setup.tcl
# Bad input: tile view, eject inputs' setup 30 ps late
# ============================================================================

# Copies a tile view and adds 30 ps to every setup value of the slice and
# filter credits and the completions, so that the view reads those inputs'
# setup 30 ps worse than the routed tile. Usage: tclsh view_late_setup.tcl
# SOURCE TARGET
lassign $argv source target
set added 30.0
set pins {slc_credit flt_credit cpl_valid* cpl_tag*}

set handle [open $source]
set lines [split [read $handle] \n]
close $handle

set pin ""
set kind ""
set changed 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
    set kind ""
  }
  regexp {timing_type : (\w+);} $line -> kind
  set matched 0
  foreach pattern $pins {
    if {[string match $pattern $pin]} {
      set matched 1
    }
  }
  if {$matched && $kind eq "setup_rising" && [regexp {^(\s*values\()(.*)(\);\s*)$} $line -> head numbers tail]} {
    set rows {}
    foreach {whole row} [regexp -all -inline {"([^"]*)"} $numbers] {
      lappend rows "\"[join [lmap value [split $row ,] { format %.5f [expr {[string trim $value] + $added}] }] {, }]\""
    }
    set line $head[join $rows {, }]$tail
    incr changed
  }
  lappend output $line
}
if {!$changed} {
  puts stderr "view_late_setup: no setup values of $pins in $source"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $output \n]
close $handle
puts "view_late_setup: $changed setup tables of $pins raised by $added ps in $target"
