# ============================================================================
# merge.tcl
# view_tables on a two-buffer block: one good merge and one bad input
# ============================================================================

# Writes the block's models at three clock slews and four data slews and
# merges them, then reads the view back and times a setup at one pair of
# slews: the library setup must be the table's entry, 1.05 v + 0.1 L from
# that pair's own model, where L is the insertion of the register behind the
# setup (the figure less the ideal-clock model's), not the latest one,
# moved by the block's own derated timing at the first slews; there the
# view must read the block's setup itself. The same session times q2 both ways: the view's
# latest and earliest clock-to-output must lie as far apart as the block's
# own arrivals. A merge with the input as a static port must read its setup
# from the model with ideal clocks. A last merge is given a model of another
# design in the grid and must stop. Prints VIEW TABLES PASS or VIEW TABLES FAIL.

proc fail {text} {
  puts "VIEW TABLES FAIL: $text"
  exit 1
}
set out $::env(CASE_OUT)
set here [file dirname [info script]]
source $::env(CASE_ROOT)/flow/common/view_tables.tcl
foreach file [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{INVBUF,SEQ,SIMPLE}_RVT_SS_nldm_2*.lib*] {
  read_liberty $file
}
read_verilog $here/slew_pair.v
link_design slew_pair
create_clock -period 833 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 50 -clock clk [get_ports a]

set clock_slews {10 40 80}
set data_slews  {5 40 100 200}
set written [view_tables::write_models clk $clock_slews $data_slews 10 slew_pair slew_pair $out/model {}]
if {[catch {view_tables::merge $written $clock_slews $data_slews 10 $out/slew_pair.lib} tally]} {
  fail "good merge stopped: $tally"
}
puts "merged: $tally"

# The block's own spread at q2 at clock slew 40, falling
set_input_transition 40 [get_ports clk]
set arrivals {}
foreach side {min max} {
  set end [lindex [find_timing_paths -fall_to [get_ports q2] -path_delay $side -unconstrained] 0]
  lappend arrivals [expr {[$end data_arrival_time] * 1e12}]
}
set block_spread [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
if {$block_spread < 5.0} {
  fail [format "the block's q2 spread is %.3f ps, too small to tell the arcs apart" $block_spread]
}

# The block's own setup of a at clock slew 10 and data slew 5, with its
# derates and under on-chip variation, less its input delay of 50 ps
foreach side {-cell_delay -net_delay} {
  set_timing_derate -early 0.95 $side
  set_timing_derate -late 1.05 $side
}
set_input_transition 10 [get_ports clk]
set_input_transition 5 [get_ports a]
set end [lindex [find_timing_paths -rise_from [get_ports a] -path_delay max] 0]
set timed [expr {([$end data_arrival_time] - 50e-12 - [$end target_clk_delay] + [$end margin]) * 1e12}]

# The expected setup at clock slew 40 and data slew 100: that model's
# figure, 1.05 v + 0.1 L, moved by the block's own timing at 10 and 5 less
# the same formula there.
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
proc formula {model ideal} {
  set handle [open $model]
  regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $handle] -> insertion
  close $handle
  set setup [scalar_after $model setup_rising]
  set latency [expr {[scalar_after $ideal setup_rising] - $setup}]
  if {$latency < 0 || $insertion - $latency < 5.0} {
    fail [format "a's register lies %.3f ps in, the latest %.3f ps: too close to tell the two apart" $latency $insertion]
  }
  return [expr {1.05 * $setup + 0.1 * $latency}]
}
set pair $out/model_c40_d100.lib
set offset [expr {$timed - [formula $out/model_c10_d5.lib $out/model_ideal_d5.lib]}]
set expected [expr {[formula $pair $out/model_ideal_d100.lib] + $offset}]

# A design-free session reads a merged view back at a clock and a data
# slew, and returns its report and the library setup of a.
proc read_back {view clock_slew data_slew {clock_tree propagated} {more {}}} {
  set script $::out/read_back.tcl
  set handle [open $script w]
  puts $handle [join [list \
    "read_liberty $view" \
    "read_verilog $::here/slew_pair.v" \
    "link_design slew_pair_top" \
    "create_clock -period 833 \[get_ports clk\]" \
    [expr {$clock_tree eq "propagated" ? "set_propagated_clock \[all_clocks\]" : ""}] \
    "set_input_delay 0 -clock clk \[get_ports a\]" \
    "set_input_transition $data_slew \[get_ports a\]" \
    "set_input_transition $clock_slew \[get_ports clk\]" \
    "report_checks -rise_to u/a -digits 3" \
    {*}$more] \n]
  close $handle
  set report [exec sta -no_splash -exit $script]
  if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $report -> read]} {
    fail "no library setup time read back from [file tail $view] at $clock_slew and $data_slew ps"
  }
  return [list $report [expr {-$read}]]
}

lassign [read_back $out/slew_pair.lib 40 100 propagated \
  [list "foreach side {min max} { report_checks -path_delay \$side -fall_to \[get_ports q2\] -unconstrained -digits 3 }"]] \
  report read
if {abs($read - $expected) > 0.002} {
  fail [format "setup read back %.3f ps, expected %.3f ps" $read $expected]
}
puts [format "setup at clock 40 ps, data 100 ps: %.3f ps read back, %.3f ps expected" $read $expected]

# At clock slew 10 and data slew 5 the view reads the block's own setup.
set read [lindex [read_back $out/slew_pair.lib 10 5] 1]
if {abs($read - $timed) > 0.002} {
  fail [format "setup at clock 10 ps, data 5 ps read back %.3f ps, the block's %.3f ps" $read $timed]
}
puts [format "setup at clock 10 ps, data 5 ps: %.3f ps read back, the block's own %.3f ps" $read $timed]

set arcs [regexp -all -inline {(-?[0-9.]+)\s+[-0-9.]+ v u/q2 \(slew_pair\)} $report]
if {[llength $arcs] != 4} {
  fail "the read-back report has [expr {[llength $arcs] / 2}] clock-to-output arcs to q2, not 2"
}
set view_spread [expr {[lindex $arcs 3] - [lindex $arcs 1]}]
if {abs($view_spread - $block_spread) > 0.01} {
  fail [format "q2's arcs read back %.3f ps apart, the block's arrivals %.3f ps" $view_spread $block_spread]
}
puts [format "q2 falling at clock 40 ps: latest and earliest %.3f ps apart, the block's %.3f ps" $view_spread $block_spread]

# A static input takes its setup from a model with ideal clocks, at 1.05 v.
set static [view_tables::write_models clk $clock_slews $data_slews 10 slew_pair slew_pair $out/static {} {a}]
if {[catch {view_tables::merge $static $clock_slews $data_slews 10 $out/static.lib} tally]} {
  fail "merge with a static input stopped: $tally"
}
set static_expected [expr {1.05 * [scalar_after $out/static_ideal_d100.lib setup_rising]}]
set read [lindex [read_back $out/static.lib 40 100 ideal] 1]
if {abs($read - $static_expected) > 0.002} {
  fail [format "static setup read back %.3f ps, expected %.3f ps" $read $static_expected]
}
puts [format "static input at data 100 ps: %.3f ps read back, %.3f ps expected (%s)" \
  $read $static_expected $tally]

# Bad input: one model of the grid is of another block.
set bad $out/model_other.lib
set handle [open $pair]
set text [read $handle]
close $handle
set handle [open $bad w]
puts -nonewline $handle [regsub {pin\("a"\)} $text {pin("b")}]
close $handle
lset written 0 1 2 $bad
if {![catch {view_tables::merge $written $clock_slews $data_slews 10 $out/bad.lib} message]} {
  fail "a grid with another block's model merged"
}
puts "bad grid stopped: $message"
puts "VIEW TABLES PASS"
