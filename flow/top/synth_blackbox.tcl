# ============================================================================
# synth_blackbox.tcl
# Tile instances as plain black boxes
# ============================================================================

# The SystemVerilog reader leaves the tile's own generate indices and local
# parameters on every black-box instance, and the timer's Verilog reader
# rejects parameters on a macro, so they are removed here.
set dump [tee -q -s result.string dump t:xbar_tile]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:xbar_tile
}
