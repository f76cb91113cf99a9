# Hold repair of the top after global routing, at the fast corner alone
# With both corners loaded, a divided clock takes the slow corner's latency up to its gate at
# the fast corner too (runs/top-route-1.rst), so the top's tree and global-route steps repair
# setup only. Here hold is repaired with the fast corner alone: in shift mode first
# (HOLD_PASS shift), then in functional mode (HOLD_PASS func), each in a session of its own,
# since OpenSTA can neither replace nor unset an input delay with a reference pin. The
# functional pass legalises the new and resized cells of both passes with every other cell
# locked, routes the top globally again and writes 5_1_grt.odb for detailed routing. (An
# incremental global route left the database without the routes that detailed routing loads.)
# Parasitics are estimated from placement, as in the tree step; TOP_HOLD_MARGIN covers the
# difference to extraction.
# TOP_HOLD_MODES names the modes whose hold is repaired (shift, func); the functional pass
# legalises and routes in either case.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# The shift pass reads the clock gates so that a gate held open by SE passes the rising edge.
# With the stock Liberty no register behind a gate would be repaired.
set pass $::env(HOLD_PASS)
if { $pass eq "shift" } {
  source $::env(PROJECT_DIR)/flow/scripts/shift_liberty.tcl
  read_shift_liberty
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
if { $::env(CORNERS) ne "fast" } {
  utl::error FLW 995 "Top hold: CORNERS is '$::env(CORNERS)'; this repair runs with the fast corner alone."
}
set shift_odb $::env(OBJECTS_DIR)/top_hold_shift.odb
set shift_cells $::env(OBJECTS_DIR)/top_hold_shift.txt
read_db [expr { $pass eq "shift" ? $::env(HOLD_SOURCE_ODB) : $shift_odb }]
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires on M5, as the tree step estimated them: with the platform's clock RC every tree
# reads 200 to 350 ps later and thousands of paths seem to miss hold.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
# The kit's hold buffers give about twice a buffer's delay per cell, but the platform's
# don't-use list bars them with every weak cell. With BUFx2 alone the shift pass took 14,188
# cells and still left 1,727 endpoints short.
unset_dont_use [get_lib_cells HB*]
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc changed_cells { before } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name]
         || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
      lappend names $name
    }
  }
  return $names
}

proc hold_report { heading } {
  puts "Top hold: $heading"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
}

set ::clock_tree_built 1
if { $pass eq "shift" } {
  read_sdc $::env(TOP_SHIFT_SDC)
  estimate_parasitics -placement
  hold_report "shift mode at FF, before repair"
  if { "shift" in $::env(TOP_HOLD_MODES) } {
    repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin 0 \
      -max_buffer_percent 40 -verbose
    hold_report "shift mode at FF, after repair"
  }
  set file [open $shift_cells w]
  puts $file [join [changed_cells $before] \n]
  close $file
  write_db $shift_odb
  exit
}

read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
hold_report "functional mode at FF, before repair"
if { "func" in $::env(TOP_HOLD_MODES) } {
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent 40 -verbose
  hold_report "functional mode at FF, after repair"
}

# Cells of both passes
set changed {}
set file [open $shift_cells]
foreach name [split [string trim [read $file]] \n] {
  if { $name eq "" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 996 "Top hold: the shift pass's cell $name is gone."
  }
  dict set changed $inst 1
}
close $file
foreach name [changed_cells $before] {
  dict set changed [$block findInst $name] 1
}

# Legalisation with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $changed $inst] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Top hold: [dict size $changed] cells added or resized in both passes"
estimate_parasitics -placement
hold_report "functional mode at FF, after legalisation"

# Global route of the whole top, as the flow's global-route step runs it
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
