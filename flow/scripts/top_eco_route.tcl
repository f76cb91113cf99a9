# ECO on the routed top, as the eco variant
# ECO_STEP repair runs one repair pass in a session of its own, with one mode (ECO_MODE) and one
# corner (CORNERS) loaded, on the extracted parasitics of that corner. With several corners a
# divided clock takes the slow corner's latency up to its gate at the fast one too, and OpenSTA
# can neither replace nor unset an input delay with a reference pin, so a second mode cannot
# follow the first. Each pass reads the database of the pass before and adds the names of its
# new and resized cells to ECO_CELLS. ECO_STEP route legalises those cells with every other cell
# locked, reroutes their nets and fills. ECO_MODE trim, at the slow corner, takes delay stages
# out of register trees that come late against their targets (top_eco_trim.tcl); ECO_MODE clock,
# at the typical corner, clones the drivers of clock leaves whose edges are too slow.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set step $::env(ECO_STEP)

# The first clock gate or clock mux above a clock net, through buffers and inverters
proc clock_gate_above { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}
set cells_file $::env(ECO_CELLS)

if { $step eq "repair" } {
  set mode $::env(ECO_MODE)
  set eco_corner $::env(CORNERS)
  if { [llength $eco_corner] != 1 } {
    utl::error FLW 997 "Top ECO: CORNERS is '$eco_corner'; a repair pass loads one corner."
  }

  if { $mode eq "trim" && $eco_corner ne "slow" } {
    utl::error FLW 986 "Top ECO: the trim pass runs at the slow corner, not '$eco_corner'."
  }
  # The shift pass reads the clock gates so that a gate held open by SE passes the rising edge
  if { $mode eq "shift" } {
    source $::env(PROJECT_DIR)/flow/scripts/shift_liberty.tcl
    read_shift_liberty
  } else {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  read_db $::env(ECO_INPUT_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  # The kit's hold buffers, which the platform's don't-use list bars with every weak cell
  unset_dont_use [get_lib_cells HB*]
  set block [ord::get_db_block]
  remove_fillers

  # Parasitics
  # The routed top's SPEF, read for the one corner. Nets that an earlier pass split have no
  # parasitics and take wire load estimates; their stale wires still count, which is close,
  # since repair buffers sit beside their loads.
  read_spef -corner $eco_corner $::env(ECO_SPEF)

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Pins of every signal net before the pass
  # A net whose pins change with no new or resized cell on it (a pin swap, a removed buffer)
  # must be routed again too, or its kept wires miss a pin.
  proc net_pins { net } {
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
  }
  set before_nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set before_nets [$net getName] [net_pins $net]
    }
  }

  # Copies of clock buffers with an open input
  # The tree step left a copy of a branch buffer (clone_1_shared_clk_h_gates_buf) with its input
  # open, so the synthesis gate below it passed no clock (runs/top-final-3.rst). Each such copy
  # takes its original's input.
  set joined {}
  if { $mode eq "clock" } {
    foreach inst [$block getInsts] {
      if { ![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name] } {
        continue
      }
      set input [$inst findITerm A]
      if { $input eq "NULL" || [$input getNet] ne "NULL" } {
        continue
      }
      set original [$block findInst $original_name]
      if { $original eq "NULL" || [[$original findITerm A] getNet] eq "NULL" } {
        utl::error FLW 992 "Top ECO: [$inst getName] has an open input and no original to copy it from."
      }
      $input connect [[$original findITerm A] getNet]
      lappend joined [$inst getName]
    }
    puts "Top ECO: [llength $joined] clock buffers with an open input joined to their original's input"

    # Nets that bear a port's name but no longer reach it
    # The clock step's delay stages moved the forwarded clock ports to the end of their chains,
    # and the output buffer's net kept the port's name, so the written netlist joined the two
    # (signoff: loops and fighting drivers on clk_dfi_a and clk_dfi_b).
    foreach port [$block getBTerms] {
      set net [$block findNet [$port getName]]
      if { $net ne "NULL" && $net ne [$port getNet] } {
        $net rename [$port getName]_chain
        puts "Top ECO: net [$port getName] renamed [$port getName]_chain"
      }
    }
  }

  set ::clock_tree_built 1
  read_sdc [expr { $mode eq "shift" ? $::env(TOP_SHIFT_SDC) : $::env(LEVEL_SDC_FILE) }]

  # Register trees on their targets, on the extracted arrivals at SS (top_eco_trim.tcl)
  if { $mode eq "trim" } {
    source /opt/signoff/sdc.tcl
    source $::env(PROJECT_DIR)/flow/scripts/top_eco_trim.tcl
  }

  # Clock leaves with slow edges
  # A leaf whose sinks lie far apart gives its farthest clock pins edges slower than the
  # specification's 60 ps at TT. Its driver is cloned: the copy takes the same input and
  # drives the half of the sinks across the longer side of their box, from their centre, so
  # that their latency stays close to the other half's.
  if { $mode eq "clock" } {
    set slow_nets {}
    foreach pin [sta::all_registers -clock_pins] {
      if { [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW) } {
        dict set slow_nets [[sta::sta_to_db_pin $pin] getNet] 1
      }
    }
    set clones 0
    foreach net [dict keys $slow_nets] {
      set name [$net getName]
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        utl::error FLW 999 "Top ECO: no driver found for clock net $name."
      }
      set source [$driver getInst]
      if { ![string match BUF* [[$source getMaster] getName]] } {
        puts "Top ECO: clock net $name is driven by [$source getName], no buffer, and is left as it is"
        continue
      }
      set input_net [[$source findITerm A] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $x $y $iterm]
        }
      }
      set xs [lmap load $loads { lindex $load 0 }]
      set ys [lmap load $loads { lindex $load 1 }]
      set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
      set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      set loads [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $loads]
      set far [lrange $loads [expr { [llength $loads] / 2 }] end]
      set clone [odb::dbInst_create $block [$source getMaster] [$source getName]_clone]
      set clone_net [odb::dbNet_create $block ${name}_clone]
      $clone_net setSigType CLOCK
      if { [$net getNonDefaultRule] ne "NULL" } {
        $clone_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$clone findITerm A] connect $input_net
      [$clone findITerm Y] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach load $far {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $clone_net
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      $clone setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
      $clone setPlacementStatus PLACED
      incr clones
    }
    puts "Top ECO: [dict size $slow_nets] clock nets over $::env(ECO_CLOCK_SLEW) ps at $eco_corner, $clones drivers cloned"

    # Lone registers far from their tree
    # A register whose clock arrives more than ECO_CLOCK_OUTLIER ps outside the band of 5% to
    # 95% of its clock's registers sets that clock's skew alone. It moves to the nearest leaf of
    # the same clock gate whose registers lie within 5 ps of the clock's median, if one is
    # within 30 um. Leaves behind another gate are never used, so no register changes its gating.
    source /opt/signoff/sdc.tcl
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set moved 0
    set moved_cells {}
    dict for {clock pins} $latencies {
      set times {}
      set leaves {}
      dict for {pin corners} $pins {
        set time [expr { [lindex [dict values $corners] 0] * 1e12 }]
        set iterm [sta::sta_to_db_pin $pin]
        lappend times $time
        dict lappend leaves [$iterm getNet] $time
      }
      set sorted [lsort -real $times]
      set count [llength $sorted]
      if { $count < 40 } {
        continue
      }
      set low [lindex $sorted [expr { $count / 20 }]]
      set high [lindex $sorted [expr { $count - 1 - $count / 20 }]]
      set median [lindex $sorted [expr { $count / 2 }]]
      set good {}
      dict for {net values} $leaves {
        set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
        set driver [$net getFirstOutput]
        if { abs($mean - $median) <= 5.0 && $driver ne "NULL"
             && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
          lappend good $net
        }
      }
      dict for {pin corners} $pins {
        set time [expr { [lindex [dict values $corners] 0] * 1e12 }]
        if { $time <= $high + $::env(ECO_CLOCK_OUTLIER) && $time >= $low - $::env(ECO_CLOCK_OUTLIER) } {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set gate [clock_gate_above [$iterm getNet]]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance [expr { 30.0 * [$block getDbUnitsPerMicron] }]
        foreach net $good {
          if { $net eq [$iterm getNet] || [clock_gate_above $net] ne $gate } {
            continue
          }
          lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
          set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
          if { $distance < $best_distance } {
            set best $net
            set best_distance $distance
          }
        }
        if { $best eq "" } {
          puts [format "Top ECO: %s %s at %.1f ps (band %.1f to %.1f) has no leaf to move to" \
            $clock [[$iterm getInst] getName] $time $low $high]
          continue
        }
        puts [format "Top ECO: %s %s at %.1f ps (band %.1f to %.1f) moves from %s to %s" $clock \
          [[$iterm getInst] getName] $time $low $high [[$iterm getNet] getName] [$best getName]]
        # Both leaves' drivers are listed with the register, so that both nets are routed again
        lappend moved_cells [[$iterm getInst] getName] \
          [[[[$iterm getNet] getFirstOutput] getInst] getName] [[[$best getFirstOutput] getInst] getName]
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
    puts "Top ECO: $moved registers moved to another leaf of their clock gate"
  }

  puts "Top ECO: $mode mode at $eco_corner, before repair"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  if { $eco_corner eq "slow" && $mode eq "func" } {
    # The divider clear net runs unbuffered from the clk_phy port to every divider set
    repair_design -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }
  if { $mode ni {clock trim} } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
      -max_buffer_percent 10 -verbose
  }
  puts "Top ECO: $mode mode at $eco_corner, after repair"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1

  set names {}
  if { $mode eq "clock" } {
    lappend names {*}$moved_cells {*}$joined
  }
  if { $mode eq "trim" } {
    lappend names {*}$::trim_cells
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
      lappend names $name
    }
  }
  set file [open $cells_file a]
  if { [llength $names] > 0 } {
    puts $file [join $names \n]
  }
  close $file
  puts "Top ECO: $mode mode at $eco_corner, [llength $names] cells added or resized"

  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![$net isSpecial] && (![dict exists $before_nets $name]
                                || [dict get $before_nets $name] ne [net_pins $net]) } {
      lappend nets $name
    }
  }
  set file [open $::env(ECO_NETS) a]
  if { [llength $nets] > 0 } {
    puts $file [join $nets \n]
  }
  close $file
  puts "Top ECO: $mode mode at $eco_corner, [llength $nets] nets new or with other pins"
  write_db $::env(ECO_OUTPUT_ODB)
  exit
}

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

# Nets of the new, resized and moved cells
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental
set rerouted {}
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

# Detailed routing of the open nets, again after DRT-1231 (shared_eco_route.tcl)
# top-eco-2 also took the wires off every net of a cell within ECO_NEIGHBOUR um of a changed
# cell before the first pass, against DRT-1231: 8,285 more nets, a first pass of 27,454
# violations and 2 h 41 min of routing, near a route of the whole top. Neighbours now lose their
# wires only around a pin that the router reports without an access point.
# Violations between kept wires can outlast every pass (257 on the lane, runs/lane-rebuild-2.rst),
# so a try ends after 20 passes and the routine opens their nets.
source $::env(PROJECT_DIR)/flow/scripts/shared_eco_route.tcl
eco_detailed_route $block $::env(ECO_NEIGHBOUR) $::env(ECO_ROUTE_RETRIES) \
  $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(RESULTS_DIR)/maze.log \
  [concat $::env(DETAILED_ROUTE_ARGS) -droute_end_iter 20]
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

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
