# Repair passes of the ECO on the routed top, as the eco variant
# Each pass runs in a session of its own, with one mode (ECO_MODE) and one corner (CORNERS)
# loaded, on the extracted parasitics of that corner. With several corners a divided clock takes
# the slow corner's latency up to its gate at the fast one too, and OpenSTA can neither replace
# nor unset an input delay with a reference pin, so a second mode cannot follow the first. Each
# pass reads the database of the pass before, adds the names of its new and resized cells to
# ECO_CELLS and those of its new nets and nets with other pins to ECO_NETS. ECO_MODE trim, at the
# slow corner, takes delay stages out of register trees that come late against their targets
# (top_eco_trim.tcl); ECO_MODE clock, at the typical corner, clones the drivers of clock leaves
# whose edges are too slow; ECO_MODE split cuts many-load nets whose far loads see slow edges;
# shift and func repair hold, and setup at SS. The routing step that follows is
# top_eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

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
# A net's driving buffer is copied: the copy takes the same input and drives the half of the
# net's loads across the longer side of their box, from their centre. Returns the new net, or
# "" if the net has no buffer driving it or fewer than two loads.
proc split_net { block net } {
  set name [$net getName]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    utl::error FLW 999 "Top ECO: no driver found for net $name."
  }
  set source [$driver getInst]
  if { ![string match BUF* [[$source getMaster] getName]] } {
    puts "Top ECO: net $name is driven by [$source getName], no buffer, and is left as it is"
    return ""
  }
  set input_net [[$source findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  # A clock leaf left with one sink, after the moves, has no half to give a copy
  if { [llength $loads] < 2 } {
    puts "Top ECO: net $name has [llength $loads] loads and is left as it is"
    return ""
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set loads [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $loads]
  set far [lrange $loads [expr { [llength $loads] / 2 }] end]
  set suffix _clone
  for { set n 2 } { [$block findInst [$source getName]$suffix] ne "NULL"
                    || [$block findNet $name$suffix] ne "NULL" } { incr n } {
    set suffix _clone$n
  }
  set clone [odb::dbInst_create $block [$source getMaster] [$source getName]$suffix]
  set clone_net [odb::dbNet_create $block $name$suffix]
  $clone_net setSigType [$net getSigType]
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
  return $clone_net
}
set cells_file $::env(ECO_CELLS)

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
# The routed top's SPEF, read for the one corner. A net that an earlier pass added or gave other
# pins (ECO_NETS) keeps instead the placement estimate that the pass before wrote for every net
# (ECO_ESTIMATE_SPEF): its routed parasitics no longer fit its pins, and a new net has none and
# would count no wire at all (a cloned clock leaf's registers looked 50 ps early at TT, so the
# hold passes missed the skew that its routed wire brought: -13.4 ps at FF in top-final-9). The
# estimates come from a SPEF file and not from estimate_parasitics in this session: with
# placement as the source of parasitics, repair_timing no longer timed the SPEF (a -6.0 ps hold
# miss at FF read +5.1 ps with no cell changed, where the SPEF alone took one buffer and +38.7 ps,
# top-final-10's second round). Nets that this pass changes count no wire until the next pass.
set file [open $::env(ECO_NETS)]
set earlier_nets [lsort -unique [split [string trim [read $file]] \n]]
close $file
if { [llength $earlier_nets] == 0 } {
  read_spef -corner $eco_corner $::env(ECO_SPEF)
} else {
  if { ![file exists $::env(ECO_ESTIMATE_SPEF)] } {
    utl::error FLW 985 "Top ECO: earlier passes changed nets but left no estimate in $::env(ECO_ESTIMATE_SPEF)."
  }
  set kept_spef [file rootname $::env(ECO_OUTPUT_ODB)]_routed.spef
  puts [exec python3 $::env(PROJECT_DIR)/flow/scripts/spef_drop_nets.py $::env(ECO_SPEF) \
    $::env(ECO_NETS) $kept_spef]
  read_spef -corner $eco_corner $::env(ECO_ESTIMATE_SPEF)
  read_spef -corner $eco_corner $kept_spef
  puts "Top ECO: [llength $earlier_nets] nets of earlier passes keep placement estimates"
}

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

# Clock leaves with slow edges, and lone registers
# A leaf whose sinks lie far apart gives its farthest clock pins edges slower than the
# specification's 60 ps at TT. Its driver is cloned: the copy takes the same input and
# drives the half of the sinks across the longer side of their box, from their centre, so
# that their latency stays close to the other half's. The slow leaves are found and the lone
# registers moved first, while every leaf still has its routed parasitics; the clones come
# last, so that no register is moved onto a new leaf whose arrival counts no wire (in
# top-final-9 a lockup latch moved so onto a copy of a repair buffer set the top's clk_h skew
# at 146.3 ps).
if { $mode eq "clock" } {
  set slow_nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if { [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW) } {
      dict set slow_nets [[sta::sta_to_db_pin $pin] getNet] 1
    }
  }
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

  set clones 0
  foreach net [dict keys $slow_nets] {
    if { [split_net $block $net] ne "" } {
      incr clones
    }
  }
  puts "Top ECO: [dict size $slow_nets] clock nets over $::env(ECO_CLOCK_SLEW) ps at $eco_corner, $clones drivers cloned"
}

puts "Top ECO: $mode mode at $eco_corner, before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
# Nets whose far loads break the slew limit through their routed wire
# ECO_MODE split, at any corner, splits each net of 16 loads or more whose loads see edges slower
# than ECO_SLEW_LIMIT on the SPEF, behind a buffer (split_net), and repairs nothing: the passes
# after it time the new nets on estimates. repair_design, with no fanout limit, leaves such a
# net and only puts a placement estimate in place of its SPEF, which hides the miss and moves
# the hold slack of the paths through it (top-final-10: 134 AO21 inputs of one DFI slice behind
# a BUFx24, 10.7 ps at the driver and 0.342 ns at 43 of the inputs at FF; repair_design at FF
# took the SPEF off one net, and a -6.0 ps hold miss read +5.1 ps with no cell changed).
if { $mode eq "split" } {
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 16 } {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $pin_name]
        if { $pin eq "" } {
          utl::error FLW 984 "Top ECO: pin $pin_name is in the database but not found by the timer."
        }
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
    if { $worst > $::env(ECO_SLEW_LIMIT) && [split_net $block $net] ne "" } {
      puts [format "Top ECO: %s at %.1f ps split at %s" [$net getName] $worst $eco_corner]
      incr split
    }
  }
  puts "Top ECO: $split nets over $::env(ECO_SLEW_LIMIT) ps split at $eco_corner"
}
if { $eco_corner eq "slow" && $mode eq "func" } {
  # The divider clear net runs unbuffered from the clk_phy port to every divider set
  # The hold buffers are barred again for the design and setup repair: allowed, repair_design
  # took HB1xp67 as wire repeaters (48 in top-eco-3, three on the divider clear net with edges
  # of 0.86 to 0.98 ns, -802.6 ps of setup at SS in signoff-top-4, runs/top-final-5.rst).
  set_dont_use [get_lib_cells HB*]
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  unset_dont_use [get_lib_cells HB*]
}
if { $mode ni {clock trim split} } {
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
# Placement estimates of every net, for the passes after this one (see Parasitics)
estimate_parasitics -placement -spef_file $::env(ECO_ESTIMATE_SPEF)
