# Hold ECO on the routed lane, functional pass (ECO_MODE func): repair, legalisation and routing
source $::env(PROJECT_DIR)/flow/scripts/lane_eco_load.tcl

read_sdc $::env(LEVEL_SDC_FILE)
puts "ECO: functional mode, before repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_timing -hold -hold_margin 4 -setup_margin 0 -verbose
puts "ECO: functional mode, after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow] 0] slack]
if { $setup < 0 } {
  puts "ECO: FAIL functional setup slack $setup ps after hold repair"
  exit 1
}

# Cells changed in either pass
# The shift pass's pins are reconnected, so that the incremental global route counts their
# nets as changed.
set changed {}
set file [open $shift_cells]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name
  if { $kind eq "pin" } {
    set iterms [list [$block findITerm $name]]
  } else {
    set inst [$block findInst $name]
    dict set changed $inst 1
    set iterms [$inst getITerms]
  }
  foreach iterm $iterms {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
close $file
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    dict set changed $inst 1
  }
}

# Legalisation
# Unchanged cells are locked, so that only new and resized cells move.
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1] } {
    dict set changed $inst 1
  }
}
check_placement -verbose
puts "ECO: [dict size $changed] cells added, resized or moved in both passes"

# Incremental route
set rerouted [list [[$block findITerm u_rdqs_mux/u_mux/A1] getNet]]
foreach inst [dict keys $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend rerouted $net
    }
  }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every other signal wire goes too, and the router starts again from the global routes
# With only the changed nets open, detailed routing stopped in its third pass with DRT-1231 on
# a flop's pin that no edit touched (runs/lane-eco-1.rst), and after freeing that flop's
# neighbours it left 257 spacing violations between kept clock wires and VDD that no later
# pass cleared (runs/lane-rebuild-2.rst).
source $::env(PROJECT_DIR)/flow/scripts/shared_eco_route.tcl
puts "ECO: wires of [eco_destroy_all_wires $block] more signal nets cleared"

set_propagated_clock [all_clocks]
eco_detailed_route $block $::env(ECO_NEIGHBOUR) $::env(ECO_ROUTE_RETRIES) \
  $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(RESULTS_DIR)/maze.log {-verbose 1}
eco_check_routed $block
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
