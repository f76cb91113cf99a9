# Routing step of the ECO on the routed top, as the eco variant
# Reads the database of the last repair pass (top_eco_repair.tcl), legalises the cells that the
# passes added or resized with every other cell locked, routes the nets, fills, adds the denser
# M8 grid and writes the database for the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set cells_file $::env(ECO_CELLS)

# Legalisation and routing
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)

set changed {}
set file [open $cells_file]
foreach name [lsort -unique [split [string trim [read $file]] \n]] {
  if { $name eq "" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 998 "Top ECO: the repair passes' cell $name is gone."
  }
  dict set changed $inst 1
}
close $file
puts "Top ECO: [dict size $changed] cells added or resized in the repair passes"

# Unchanged cells are locked, so that only new and resized cells move. A resized cell that the
# clock step had fixed (u_rst_clear/_3_ at the clk_phy port) must move as well.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $changed $inst] } {
    if { [$inst getPlacementStatus] in {FIRM FIXED} } {
      $inst setPlacementStatus PLACED
    }
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Buffers left without a load
# The clock pass can take every sink off a leaf (its far half onto a copy of the driver, the rest
# onto other leaves): on top-final-9's passes clkbuf_1_0__f_shared_clk_q_part7,
# clkbuf_1_1__f_shared_clk_q_part7 and scan_lockup_2_2_clk_buf drove nothing, their nets kept
# the old global route, and the detailed router stopped (DRT-0222, pin not visited by any
# guide). Such a buffer goes with its net, repeatedly, and the net above it is routed again.
set emptied {}
for { set round 0 } { $round < 8 } { incr round } {
  set gone 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] } {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set above [[$inst findITerm A] getNet]
    puts "Top ECO: [$inst getName] drives nothing and is removed with [$net getName]"
    dict unset changed $inst
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if { $above ne "NULL" } {
      lappend emptied [$above getName]
    }
    incr gone
  }
  if { $gone == 0 } {
    break
  }
}

# Nets to route
# ECO_ROUTE_WHOLE 1 takes the wires off every signal net and routes the whole top again from a
# fresh global route, on the placement of the repair passes. In top-final-5 the routing that kept
# the other nets' wires (ECO_ROUTE_WHOLE 0) came back to exactly 1,305 violations in four tries,
# in the training lanes' clock-gate clusters of the north strip, where the trim pass had changed
# the gates' root nets (non-default rule) and 1,076 nets of the repair passes were new; the route
# of the whole top from the same placement density converges (thirteen passes in top-final-5).
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
source $::env(PROJECT_DIR)/flow/scripts/shared_eco_route.tcl
# ECO_ROUTE_KEEP_CLOCKS 1, with ECO_ROUTE_WHOLE 1, routes every signal net again but keeps the
# wires of the clock nets that the passes left alone, so that the clock arrivals that the passes
# measured on the routed top's SPEF are the ones that the new layout has. The route of the whole
# top moved them: in top-final-7 the tap spread went from 64.1 to 89.0 ps at SS and clk_h skew
# from 110.9 to 127.1 ps, and the hold that the passes had repaired to +5 ps at FF read -36.7.
set keep_clocks [expr { [info exists ::env(ECO_ROUTE_KEEP_CLOCKS)] && $::env(ECO_ROUTE_KEEP_CLOCKS) }]
if { $::env(ECO_ROUTE_WHOLE) && !$keep_clocks } {
  puts "Top ECO: wires of [eco_destroy_all_wires $block] signal nets taken off, the whole top is routed again"
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  # Nets of the new, resized and moved cells
  global_route -start_incremental
  set rerouted {}
  foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [llength [$net getITerms]] > 0 } {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      lappend rerouted $net
    }
  }
  foreach inst [dict keys $changed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        # Reconnected, so that the incremental global route counts the net as changed
        $iterm disconnect
        $iterm connect $net
        lappend rerouted $net
      }
    }
  }
  set file [open $::env(ECO_NETS)]
  set gone 0
  foreach name [lsort -unique [split [string trim [read $file]] \n]] {
    if { $name eq "" } {
      continue
    }
    set net [$block findNet $name]
    # A later pass can remove a net that an earlier one made
    if { $net eq "NULL" } {
      incr gone
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if { $iterm ne "" } {
      $iterm disconnect
      $iterm connect $net
    }
    lappend rerouted $net
  }
  close $file
  puts "Top ECO: $gone nets that the passes listed are gone"
  if { $::env(ECO_ROUTE_WHOLE) } {
    # Every other net with a cell pin but the clock nets; a net without one keeps its wires, since
    # only a cell pin's reconnection shows the incremental global route that it changed
    set listed {}
    foreach net $rerouted {
      dict set listed [$net getName] 1
    }
    set clock_kept 0
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getSigType] in {POWER GROUND}
           || [dict exists $listed [$net getName]] } {
        continue
      }
      if { [$net getSigType] eq "CLOCK" } {
        incr clock_kept
        continue
      }
      set iterm [lindex [$net getITerms] 0]
      if { $iterm eq "" } {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      lappend rerouted $net
    }
    puts "Top ECO: every signal net is routed again; $clock_kept clock nets keep their wires"
  }
  set rerouted [lsort -unique $rerouted]
  foreach net $rerouted {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # A net that a repair pass made in a session of its own has no global route, and the global
  # router, which starts here from the database, knows only the nets it held then: reconnecting
  # such a net's pins leaves it without a guide, and the detailed router passes over it. In
  # top-final-5 that left 1,074 nets open (FLW-0983 after a clean route; the SPEF of top-eco-2
  # had 1,074 drivers without parasitics). Each such net is made again here, under its own name
  # and signal type, so that the incremental global route routes it as a new net.
  set remade 0
  set kept {}
  foreach net $rerouted {
    if { [llength [$net getGuides]] > 0 || [llength [$net getBTerms]] > 0 } {
      lappend kept $net
      continue
    }
    set name [$net getName]
    set type [$net getSigType]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    lappend kept $net
    incr remade
  }
  set rerouted $kept
  puts "Top ECO: [llength $rerouted] nets rerouted, $remade of them made again for the global router"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  # Violations between kept wires can outlast every pass (257 on the lane,
  # runs/lane-rebuild-2.rst), so a try ends after 20 passes and the routine opens their nets.
  set route_args [concat $::env(DETAILED_ROUTE_ARGS) -droute_end_iter 20]
}

# Detailed routing, again after DRT-1231 (shared_eco_route.tcl)
# top-eco-2 also took the wires off every net of a cell within ECO_NEIGHBOUR um of a changed
# cell before the first pass, against DRT-1231: 8,285 more nets, a first pass of 27,454
# violations and 2 h 41 min of routing, near a route of the whole top. Neighbours now lose their
# wires only around a pin that the router reports without an access point.
eco_detailed_route $block $::env(ECO_NEIGHBOUR) $::env(ECO_ROUTE_RETRIES) \
  $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(RESULTS_DIR)/maze.log $route_args
# Kept before the check, so that a net left open can be looked at without routing again
write_db $::env(OBJECTS_DIR)/eco_routed.odb
eco_check_routed $block
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Denser M8 grid
# The top's static drop builds mostly in the M8 and M9 mesh, at sign-off's 0.4 ohm a square
# (runs/top-final-3.rst). Each M8 pair of the floorplan is repeated at ECO_M8_PITCH, with copies
# of the V7 and V8 arrays that join it to the M7 and M9 straps, so that only M8 and its vias
# change. No signal is routed on M8.
# A second ECO round on a database that has the denser grid already (ECO_M8_PITCH kept) adds
# nothing: its copies would fall on the straps and vias of the first.
if { $::env(ECO_M8_PITCH) eq "kept" } {
  puts "Top ECO: the M8 grid of the input database is kept"
} else {
  set pdn_pitch 21.6
  set m8_pitch $::env(ECO_M8_PITCH)
  set copies [expr { round($pdn_pitch / $m8_pitch) - 1 }]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set spans {M7 {} M9 {}}
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via eq "NULL" } {
            continue
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if { $layers in {{M7 M8} {M8 M9}} } {
            lappend vias [list $swire $via [$box getViaXY] [lindex $layers [expr { [lindex $layers 0] eq "M8" ? 1 : 0 }]]]
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { $layer eq "M8" && [$box getWireShapeType] eq "STRIPE" } {
          lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif { $layer in {M7 M9} } {
          dict lappend spans $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set top [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 4 }]]
    set added_straps 0
    set added_vias 0
    foreach strap $straps {
      lassign $strap swire x0 y0 x1 y1
      for { set k 1 } { $k <= $copies } { incr k } {
        set shift [expr { round($k * $m8_pitch * $dbu) }]
        if { $y1 + $shift > $top } {
          continue
        }
        odb::dbSBox_create $swire $m8 $x0 [expr { $y0 + $shift }] $x1 [expr { $y1 + $shift }] STRIPE
        incr added_straps
        foreach entry $vias {
          lassign $entry via_swire via xy other
          lassign $xy vx vy
          if { $vy < $y0 || $vy > $y1 || $vx < $x0 || $vx > $x1 } {
            continue
          }
          set ny [expr { $vy + $shift }]
          # The strap on the other layer must run through the copy
          set found 0
          foreach span [dict get $spans $other] {
            lassign $span sx0 sy0 sx1 sy1
            if { $vx >= $sx0 && $vx <= $sx1 && $ny >= $sy0 && $ny <= $sy1 } {
              set found 1
              break
            }
          }
          if { $found } {
            odb::dbSBox_create $via_swire $via $vx $ny STRIPE
            incr added_vias
          }
        }
      }
    }
    if { $added_straps == 0 || $added_vias == 0 } {
      utl::error FLW 994 "Top ECO: no M8 strap or via added on $net_name."
    }
    puts "Top ECO: $net_name gets $added_straps M8 straps and $added_vias V7 and V8 arrays"
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
