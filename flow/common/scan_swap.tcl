# ============================================================================
# scan_swap.tcl
# Plain flops replaced by scan flops
# ============================================================================

# scan_replace crashes on asap7, so each DFFHQNx<n> is rebuilt here as
# SDFHx<n> of the same threshold voltage, keeping its name and its D, CLK and
# QN nets. SE goes to the scan_en port. SI stays open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 910 "scan_en port or its net not found"
}
set enable_net [$enable_port getNet]

set swapped 0
set masters_used {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_name "SDFHx${drive}_ASAP7_75t_${flavour}"
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "$scan_name not found for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]

  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$module ne "NULL" && [$module getName] ne [[$block getTopModule] getName]} {
    $module addInst $scan_inst
  }

  incr swapped
  dict incr masters_used $scan_name
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
      && ![string match ICG* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  utl::error FLW 912 "Registers without a scan twin: [lrange $left 0 9]"
}

utl::info FLW 913 "Scan swap: $swapped flops replaced, $masters_used"
