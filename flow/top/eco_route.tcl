# ============================================================================
# eco_route.tcl
# Detailed route of the top's ECO repair, one session a route
# ============================================================================

# The repair (eco.tcl) writes its database with the changed nets' wires
# destroyed and their global routes in it; this script routes them and
# writes the stage's database. The detailed router can stop on a pin of an
# untouched net that finds no access point next to the new cells
# (DRT-1231), as it did in run 3 of the trunk record and in every ECO run of
# release 1.2's release build, always at the same SE pin. Release 1.2's
# stage then routed again in the same session, after destroying that net's
# wires; each such route began with exactly the count of violations that
# the stopped route had left (7 of 7, 8 of 8, and 2,300 of 2,300 with the
# nets near the changed cells routed from the start) and kept it to its
# last pass, in a route of every net too (runs/release_1_2.rst, section 4).
# So a stopped route now ends its session: the net of the pin that the log
# names is added to 5_4_eco_retry.txt, the script stops, and the make rule
# starts a new session from the repair's database, which destroys the wires
# of every net in that file before it routes.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
set retry_file $::env(RESULTS_DIR)/5_4_eco_retry.txt

proc read_names {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}
proc nets_named {names} {
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 882 "ECO route: no net $name in the repair's database"
    }
    lappend nets $net
  }
  return $nets
}

set trunk_nets [nets_named [read_names $::env(RESULTS_DIR)/5_4_eco_trunk.txt]]
set retry_nets [nets_named [read_names $retry_file]]
utl::info FLW 883 "ECO route: [llength $trunk_nets] trunk nets keep their wires;\
 [destroy_wires $retry_nets] of [llength $retry_nets] nets named by earlier stopped routes lose theirs"

file delete -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# The pin that a stopped route names, from this session's log.
proc pin_without_access {} {
  set handle [open $::env(ECO_ROUTE_LOG)]
  set text [read $handle]
  close $handle
  set found ""
  foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set found $name
  }
  return $found
}
proc stop_for_retry {message} {
  set name [pin_without_access]
  if {$name eq ""} {
    utl::error FLW 884 "ECO route stopped: $message"
  }
  set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $name]]
  if {$iterm eq "NULL"} {
    set iterm [[ord::get_db_block] findITerm $name]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 885 "ECO route stopped on $name, which is on no net of the database"
  }
  set net [[$iterm getNet] getName]
  if {$net in [read_names $::retry_file]} {
    utl::error FLW 886 "ECO route stopped on $name again, though its net $net was routed from the start"
  }
  set handle [open $::retry_file a]
  puts $handle $net
  close $handle
  close [open $::env(RESULTS_DIR)/5_4_eco_again w]
  utl::error FLW 887 "ECO route stopped on $name: $net is routed from the start in a new session"
}

# A route that ends with violations is done again, in this session, for the
# nets that the violations name, and if that still leaves any, for every
# signal net but the trunk's.
proc reported_nets {} {
  set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}
proc route {} {
  if {[catch {detailed_route {*}$::route_args} message]} {
    stop_for_retry $message
  }
  return [expr {[detailed_route_num_drvs] == 0}]
}
set clean [route]
if {!$clean && [file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set named [reported_nets]
  utl::warn FLW 891 "ECO: [detailed_route_num_drvs] violations left, the [llength $named] nets that they name are routed again"
  destroy_wires $named
  set clean [route]
}
# The trunk's nets keep their wires here too.
if {!$clean} {
  utl::warn FLW 987 "ECO: the route of the changed nets did not end clean, every signal net but the trunk's is routed again"
  set others {}
  foreach net [signal_nets] {
    if {$net ni $trunk_nets} {
      lappend others $net
    }
  }
  destroy_wires $others
  route
}
utl::info FLW 892 "ECO: the route ends with [detailed_route_num_drvs] violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the detailed
# router's patches: written after it, the stage's database broke 27,699
# minimum-area rules and lost 3 shapes from the GDS in sign-off. The
# stage's SDC is the one that the repair wrote.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_state "After the repair"
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 40.0} {
    lappend slow_pins [format "%s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
utl::info FLW 895 "register clock pins over 40 ps at SS after the route: [llength $slow_pins] [join $slow_pins {, }]"
