# ============================================================================
# pre_cts.tcl
# Clock gate threshold and clock wire estimate
# ============================================================================

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The RTL instantiates the RVT ICGx1. Its enable setup at SS is about 57 ps
# against 34 ps for the SLVT cell, and several gates take their enable
# almost straight from a port or a full cycle of logic, so every gate is
# swapped to SLVT before the tree is built. The repair flow leaves ICG
# cells alone.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_[RL]$} [$master getName] -> base]} {
    set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$fast eq "NULL"} {
      utl::error FLW 960 "${base}_ASAP7_75t_SL not found"
    }
    $inst swapMaster $fast
    incr swapped
  }
}
utl::info FLW 961 "Clock gates swapped to SLVT: $swapped"

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, about M2's, while the
# tree is routed on M4 and above. M5's figures are used for the estimate.
set_wire_rc -clock -layer M5
