# ============================================================================
# scan_shift.tcl
# Scan shift simulation of a level's netlist
# ============================================================================

proc fail {text} {
  puts "SCAN SHIFT FAIL: $text"
  exit 1
}

foreach name {CHECK_SCAN_ODB CHECK_SCAN_CHAINS CHECK_SCAN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file   $::env(CHECK_SCAN_ODB)
set chain_file $::env(CHECK_SCAN_CHAINS)
set out_dir    $::env(CHECK_SCAN_OUT)
set edit_file  [expr {[info exists ::env(CHECK_SCAN_EDIT)] ? $::env(CHECK_SCAN_EDIT) : ""}]
set macros     [expr {[info exists ::env(CHECK_SCAN_MACROS)] ? $::env(CHECK_SCAN_MACROS) : ""}]
set block_file [expr {[info exists ::env(CHECK_SCAN_BLOCK_CHAINS)] ? $::env(CHECK_SCAN_BLOCK_CHAINS) : ""}]
set cell_dir   $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

foreach file [concat [list $odb_file $chain_file] $macros $block_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool not found"
  }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chains
  }
}
if {$chains == 0} {
  fail "$design has no scan_in ports"
}

# ----------------------------------------------------------------------------
# Expected chains
# ----------------------------------------------------------------------------
proc chain_table {file} {
  set table {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] > 0} {
    if {![regexp {^\s*(\d+)\s+\S+\s+\d+\s+(odd|even)\s*$} $line -> chain]} {
      fail "unreadable line in $file: $line"
    }
    dict set table $chain [string trim $line]
  }
  close $handle
  return $table
}

# A chain that the level's table leaves out and that runs through a hardened
# block takes the block's own chain of the same index.
set expected [chain_table $chain_file]
if {$block_file ne ""} {
  set block_chains [chain_table $block_file]
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr copies
    }
  }
  for {set chain 0} {$chain < $copies * [dict size $block_chains]} {incr chain} {
    if {![dict exists $expected $chain]} {
      set row [dict get $block_chains [expr {$chain % [dict size $block_chains]}]]
      dict set expected $chain [lreplace $row 0 0 $chain]
    }
  }
}
set table_file $out_dir/${design}_chains.txt
set handle [open $table_file w]
puts $handle "chain  clock   length inversion"
foreach chain [lsort -integer [dict keys $expected]] {
  puts $handle [dict get $expected $chain]
}
puts $handle ""
close $handle

if {$edit_file ne ""} {
  puts "Editing the database with $edit_file"
  source $edit_file
}

set raw $out_dir/${design}_raw.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $raw

# The kit's models come in one threshold voltage, the same function as the others.
set handle [open $raw]
set text [read $handle]
close $handle
regsub -all {_ASAP7_75t_(SL|L|SRAM)\M} $text {_ASAP7_75t_R} text
set netlist $out_dir/${design}.v
set handle [open $netlist w]
puts -nonewline $handle $text
close $handle

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
set defines [list -DDESIGN=$design -DCHAINS=$chains]
if {$design eq "xbar_top"} {
  lappend defines -DTOP_LEVEL
}
set models [list \
  $cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v \
  $cell_dir/asap7sc7p5t_OA_RVT_TT_201020.v \
  scripts/scan_shift_flop.v \
  scripts/scan_shift_gate.v]
set binary $out_dir/${design}_shift.vvp
set log $out_dir/${design}_shift.log

puts "Simulating $chains chains of $design from $odb_file"
if {[catch {exec iverilog -g2012 -o $binary -s scan_shift {*}$defines \
      scripts/scan_shift.sv {*}$models {*}$macros $netlist >& $out_dir/${design}_build.log} message]} {
  fail "iverilog stopped, see $out_dir/${design}_build.log"
}
if {[catch {exec timeout 1800 vvp -n $binary +chains=$table_file > $log} message]} {
  fail "vvp stopped: $message"
}

set handle [open $log]
set lines [split [string trim [read $handle]] \n]
close $handle
foreach line $lines {
  if {[string match "FAIL*" $line] || [string match "chain *" $line]} {
    puts $line
  }
}
set verdict [lindex [lsearch -all -inline -glob $lines "SCAN SHIFT *"] end]
puts $verdict
if {![string match "SCAN SHIFT PASS*" $verdict]} {
  exit 1
}
