# Hold ECO on the routed lane, one session a mode (ECO_MODE shift, then func)
# OpenSTA can neither replace nor unset an input delay with a reference pin, so the second
# mode's SDC cannot follow the first in one session. The shift pass hands its database and
# the names of its new and resized cells to the functional pass, which legalises and routes.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set shift_odb $::env(OBJECTS_DIR)/lane_eco_shift.odb
set shift_cells $::env(OBJECTS_DIR)/lane_eco_shift.txt
if { $::env(ECO_MODE) eq "shift" } {
  read_db $::env(ECO_SOURCE_ODB)
} else {
  read_db $shift_odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics
# The routed lane's SPEF is read once for each corner, since a single read leaves the fast
# corner's hold a few ps off. Extraction is not run here: it rewrites every wire in the
# database, and detailed routing then found some 400,000 violations on untouched nets. In
# the functional pass the shift pass's new nets have no parasitics and take wire load models.
# The stale wires of the nets they split still count, which is close, since hold buffers sit
# next to their loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

# Cells and places before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set ::clock_tree_built 1

if { $::env(ECO_MODE) eq "shift" } {
  # Strobe mux on the clk_phy port
  # The tree builder took the mux's clk_phy input for a sink and gave it eight delay buffers
  # to match the register tree. That input carries a clock only in test mode, where it put
  # the strobe-domain flops 170 ps behind the others, so the mux is fed from the port instead.
  set mux_pin [$block findITerm u_rdqs_mux/u_mux/A1]
  set leg_nets {}
  set leg_cells {}
  set net [$mux_pin getNet]
  while { [$net getName] ne "clk_phy" } {
    set driver [$net getFirstOutput]
    lappend leg_nets $net
    lappend leg_cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $mux_pin disconnect
  $mux_pin connect $net
  foreach inst $leg_cells {
    puts "ECO: removed [$inst getName] from the strobe mux's clk_phy leg"
    odb::dbInst_destroy $inst
  }
  foreach leg_net $leg_nets {
    odb::dbNet_destroy $leg_net
  }

  # Hold margins are in the libraries' unit, ps
  read_sdc $::env(LANE_SHIFT_SDC)
  puts "ECO: shift mode, before repair"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
  puts "ECO: shift mode, after repair"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1

  set names [list "pin u_rdqs_mux/u_mux/A1"]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name]
         || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
      lappend names "cell $name"
    }
  }
  set file [open $shift_cells w]
  puts $file [join $names \n]
  close $file
  write_db $shift_odb
  exit
}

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

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
