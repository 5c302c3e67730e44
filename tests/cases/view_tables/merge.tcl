# ============================================================================
# merge.tcl
# view_tables on a two-buffer block: one good merge and one bad input
# ============================================================================

# Writes the block's models at three clock slews and four data slews and
# merges them, then reads the view back and times a setup at one pair of
# slews: the library setup must be the table's entry, 1.05 v + 0.1 C from
# that pair's own model. A second merge is given a model of another design
# in the grid and must stop. Prints VIEW TABLES PASS or VIEW TABLES FAIL.

proc fail {text} {
  puts "VIEW TABLES FAIL: $text"
  exit 1
}
set out $::env(CASE_OUT)
set here [file dirname [info script]]
source $::env(CASE_ROOT)/flow/tile/view_tables.tcl
foreach file [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{INVBUF,SEQ}_RVT_SS_nldm_*.lib*] {
  read_liberty $file
}
read_verilog $here/slew_pair.v
link_design slew_pair
create_clock -period 833 [get_ports clk]
set_propagated_clock [all_clocks]

set clock_slews {10 40 80}
set data_slews  {5 40 100 200}
set models [view_tables::write_models $clock_slews $data_slews slew_pair slew_pair $out/model]
if {[catch {view_tables::merge $models $clock_slews $data_slews $out/slew_pair.lib} tally]} {
  fail "good merge stopped: $tally"
}
puts "merged: $tally"

# The expected setup at clock slew 40 and data slew 100, from that model.
proc scalar_after {file kind} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern [format {timing_type : %s;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    fail "no $kind in $file"
  }
  return $value
}
set pair $out/model_c40_d100.lib
set handle [open $pair]
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $handle] -> insertion
close $handle
set expected [expr {1.05 * [scalar_after $pair setup_rising] + 0.1 * $insertion}]

# A design-free session reads the merged view back.
set script $out/read_back.tcl
set handle [open $script w]
puts $handle [join [list \
  "read_liberty $out/slew_pair.lib" \
  "read_verilog $here/slew_pair.v" \
  "link_design slew_pair_top" \
  "create_clock -period 833 \[get_ports clk\]" \
  "set_propagated_clock \[all_clocks\]" \
  "set_input_delay 0 -clock clk \[get_ports a\]" \
  "set_input_transition 100 \[get_ports a\]" \
  "set_input_transition 40 \[get_ports clk\]" \
  "report_checks -rise_to u/a -digits 3"] \n]
close $handle
set report [exec sta -no_splash -exit $script]
if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $report -> read]} {
  fail "no library setup time in the read-back report"
}
if {abs(-$read - $expected) > 0.002} {
  fail [format "setup read back %.3f ps, expected %.3f ps" [expr {-$read}] $expected]
}
puts [format "setup at clock 40 ps, data 100 ps: %.3f ps read back, %.3f ps expected" [expr {-$read}] $expected]

# Bad input: one model of the grid is of another block.
set bad $out/model_other.lib
set handle [open $pair]
set text [read $handle]
close $handle
set handle [open $bad w]
puts -nonewline $handle [regsub {pin\("a"\)} $text {pin("b")}]
close $handle
lset models 1 2 $bad
if {![catch {view_tables::merge $models $clock_slews $data_slews $out/bad.lib} message]} {
  fail "a grid with another block's model merged"
}
puts "bad grid stopped: $message"
puts "VIEW TABLES PASS"
