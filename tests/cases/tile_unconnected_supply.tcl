# ============================================================================
# tile_unconnected_supply.tcl
# Bad input: placed tile without its VDD connection rule
# ============================================================================

# Run with openroad from the repository root. It writes a copy of the placed
# tile whose VDD rule is gone and one cell's VDD pin is cut, which
# check_floorplan.tcl must fail on (TILE_ODB=build/tile/bad_supply.odb).
read_db build/tile/results/asap7/tile/base/3_place.odb
set block [ord::get_db_block]
foreach rule [$block getGlobalConnects] {
  if {[[$rule getNet] getName] eq "VDD"} {
    odb::dbGlobalConnect_destroy $rule
  }
}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
    $iterm disconnect
    puts "cut [$inst getName]/VDD"
    break
  }
}
write_db build/tile/bad_supply.odb
