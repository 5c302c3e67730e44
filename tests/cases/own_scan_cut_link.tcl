# ============================================================================
# own_scan_cut_link.tcl
# Bad input: one scan link of chain 2 cut
# ============================================================================

# Opens the scan input of the 700th flop of chain 2, as a lost stitch would,
# so the shift simulation must fail on that chain.
set handle [open $::env(CHECK_SCAN_CHAINS)]
set names [regexp -all -inline -line {^chain 2\n((?:  \S+\n)+)} [read $handle]]
close $handle
set members [lindex [split [string trim [lindex $names 1]] \n] 699]
set victim [[ord::get_db_block] findInst [string trim $members]]
if {$victim eq "NULL"} {
  utl::error CHK 1 "flop 700 of chain 2 not found"
}
[$victim findITerm SI] disconnect
puts "Cut the scan input of [$victim getName]"
