# Top after the tree: macro clock pins back on their nets, then the shared post-tree repair
if { ![info exists ::trunk_detached] } {
  utl::error FLW 991 "Clock trunk: no record of held-back macro clock pins; run top_clock_trunk.tcl as PRE_CTS_TCL."
}
set block [ord::get_db_block]

proc is_tree_buffer { inst } {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc point_of { object } {
  if { [string match *dbITerm* $object] } {
    lassign [$object getAvgXY] found x y
    if { $found } {
      return [list $x $y]
    }
    set object [$object getInst]
  }
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Leaf nets below a gate output: nets that drive no further tree buffer
proc leaf_nets { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![is_tree_buffer $inst] } {
        continue
      }
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          lappend below [$other getNet]
        }
      }
    }
    if { [llength $below] == 0 } {
      lappend leaves $current
    } else {
      lappend pending {*}$below
    }
  }
  return $leaves
}

# Lanes on the gate output, SRAMs on the nearest leaf of their register tree
# A lane's clock pins stay on the gate output, so that its three pins see the same cell. An SRAM
# joins the registers it talks to at the leaf level.
set sram_moves 0
foreach entry $::trunk_detached {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  set iterm [$inst findITerm $pin_name]
  if { [[$inst getMaster] getName] eq "byte_lane" } {
    $iterm connect $net
    continue
  }
  lassign [point_of $iterm] pin_x pin_y
  set best $net
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    if { $leaf == $net } {
      continue
    }
    lassign [point_of [[$leaf getFirstOutput] getInst]] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  # A buffer of its own, fed from the net above the leaf, keeps the SRAM's pin load off the
  # leaf's registers, whose clock slew it doubled, and lands the SRAM with them
  set source $best
  set leaf_driver [$best getFirstOutput]
  if { $leaf_driver != "NULL" && [is_tree_buffer [$leaf_driver getInst]] } {
    set source [[[$leaf_driver getInst] findITerm A] getNet]
  }
  set sram_net [odb::dbNet_create $block ${inst_name}_clk]
  $sram_net setSigType CLOCK
  set sram_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] \
    ${inst_name}_clk_buf]
  $sram_buffer setLocation [expr { round($pin_x - 2.0 * [$block getDbUnitsPerMicron]) }] \
    [expr { round($pin_y) }]
  $sram_buffer setPlacementStatus PLACED
  [$sram_buffer findITerm A] connect $source
  [$sram_buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  incr sram_moves
  puts [format "Clock trunk: %s/%s through its own buffer from %s, %.1f um from the leaf's driver" \
    $inst_name $pin_name [$source getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}
puts "Clock trunk: [expr { [llength $::trunk_detached] - $sram_moves }] lane pins back on their gates,\
  $sram_moves SRAM pins on register leaves"

# Gate branches back on their drivers
# The tree builder may copy a branch buffer while its input is off, and the copy needs the same
# input (clone_1_shared_clk_h_gates_buf in runs/top-final-3.rst)
set copies {}
foreach inst [$block getInsts] {
  if { [regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original] } {
    dict lappend copies $original $inst
  }
}
# A copy that the tree builder put beside a far gate is moved beside the original: left there,
# its input hung a 200-um wire on the divider gate itself (the shared clk_h gate's net 292 um
# long), whose slow edge made the capture-log reader's registers 100 ps late at SS and every
# register of that gate later (tree-stage trial on the slow corner alone, runs/top-final-6.rst).
# Beside the gate, the copy drives the long wire itself, through repeaters: on the platform's M5
# estimate (19.3 ohm and 0.172 fF a um) a 268-um clock wire alone takes about 120 ps. A chain
# gets a repeater for every 90 um, and one at least: at 60 um a stage the capture-log reader's
# gate, 296 um away, came 10 ps later than at 74 (trials gates2 and gates4, runs/top-final-6.rst).
# repeat_toward moves the given loads of the driver's net onto a chain of repeaters that runs
# from the driver to their centre, x leg first.
proc repeat_toward { driver loads } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output NULL
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set output $iterm
    }
  }
  if { $output == "NULL" || [llength $loads] == 0 } {
    return 0
  }
  set net [$output getNet]
  set sx 0.0
  set sy 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set tx [expr { $sx / [llength $loads] }]
  set ty [expr { $sy / [llength $loads] }]
  lassign [$driver getLocation] x0 y0
  set dx [expr { $tx - $x0 }]
  set dy [expr { $ty - $y0 }]
  set length [expr { abs($dx) + abs($dy) }]
  if { $length < 60.0 * $dbu } {
    return 0
  }
  set count [expr { max(1, int(floor($length / (90.0 * $dbu)))) }]
  foreach iterm $loads {
    $iterm disconnect
  }
  set input $net
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  regsub -all {\\?/} [[[lindex $loads 0] getInst] getName] _ base
  for { set k 1 } { $k <= $count } { incr k } {
    set along [expr { $length * $k / double($count + 1) }]
    if { $along <= abs($dx) } {
      set x [expr { $x0 + ($dx < 0 ? -$along : $along) }]
      set y $y0
    } else {
      set x $tx
      set y [expr { $y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx)) }]
    }
    set repeater [odb::dbInst_create $block $master ${base}_clk_repeat$k]
    $repeater setLocation [expr { round($x) }] [expr { round($y) }]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $input
    set input [odb::dbNet_create $block ${base}_clk_repeat$k]
    $input setSigType CLOCK
    [$repeater findITerm Y] connect $input
  }
  foreach iterm $loads {
    $iterm connect $input
  }
  return $count
}

proc output_loads { inst } {
  set loads {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

foreach entry $::trunk_gate_buffers {
  lassign $entry buffer_name net_name
  set net [$block findNet $net_name]
  set original [$block findInst $buffer_name]
  [$original findITerm A] connect $net
  if { [dict exists $copies $buffer_name] } {
    lassign [$original getLocation] x0 y0
    set step 0
    foreach copy [dict get $copies $buffer_name] {
      [$copy findITerm A] connect $net
      lassign [$copy getLocation] x y
      set distance [expr { (abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron]) }]
      set repeaters 0
      if { $distance > 20.0 } {
        incr step
        $copy setLocation [expr { $x0 + round(1.5 * $step * [$block getDbUnitsPerMicron]) }] $y0
        $copy setPlacementStatus PLACED
        set repeaters [repeat_toward $copy [output_loads $copy]]
      }
      puts [format "Clock trunk: %s joined to %s, %.1f um from the original%s" [$copy getName] \
        $net_name $distance [expr { $distance > 20.0 ? ", moved beside it with $repeaters repeaters" : "" }]]
    }
  }
}

# Gate branches: the far gates on repeaters
# Each branch buffer drives its synthesis gates without a tree; gates more than 60 um from it
# are grouped in 40-um squares, and each group gets a chain of repeaters.
set dbu [$block getDbUnitsPerMicron]
set branch_repeaters 0
foreach entry $::trunk_gate_buffers {
  set buffer [$block findInst [lindex $entry 0]]
  lassign [$buffer getLocation] bx by
  set groups {}
  foreach load [output_loads $buffer] {
    set box [[$load getInst] getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { abs($cx - $bx) + abs($cy - $by) > 60 * $dbu } {
      dict lappend groups [list [expr { $cx / (40 * $dbu) }] [expr { $cy / (40 * $dbu) }]] $load
    }
  }
  dict for {key loads} $groups {
    incr branch_repeaters [repeat_toward $buffer $loads]
  }
}
puts "Clock trunk: $branch_repeaters repeaters toward far synthesis gates"

# A fixed load on every divider gate
# In the first top the three gates of a lane's set drove their lane pin together with register
# trees of very different size, and the lane's clk_h pin saw its clock 98 ps after clk_phy at SS
# (runs/top-route-1.rst). Each gate of every set now drives two buffers beside it: one to its
# lane pin, one to everything else, the same cells at every gate.
proc buffer_beside { name master_name gate input output dx } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [$gate getLocation] x y
  $inst setLocation [expr { $x + $dx }] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  if { $output != "NULL" } {
    [$inst findITerm Y] connect $output
  }
  return $inst
}

set set_gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [string match ICG* [[$inst getMaster] getName]]
       && [regexp {^u_clock_reset[./](g_lane\[[0-3]\][./]u_set|u_shared_set)[./]} $name] } {
    lappend set_gates $inst
  }
}
set dbu [$block getDbUnitsPerMicron]
set lane_buffers 0
set tree_buffers 0
set dummy_loads 0
set dummy_buffers {}
foreach gate $set_gates {
  set gate_net NULL
  foreach iterm [$gate getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set gate_net [$iterm getNet]
    }
  }
  if { $gate_net == "NULL" } {
    continue
  }
  set base [$gate_net getName]
  set others {}
  foreach iterm [$gate_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend others $iterm
    }
  }
  # Lane pins that had more than four sinks beside them were held back from the tree builder;
  # the others (clk_phy) never left the gate's net
  set pins {}
  set rest {}
  set has_gate_branch 0
  foreach iterm $others {
    if { [[[$iterm getInst] getMaster] getName] eq "byte_lane" } {
      lappend pins $iterm
    } elseif { [string match *_gates_buf [[$iterm getInst] getName]] } {
      set has_gate_branch 1
    } else {
      lappend rest $iterm
    }
  }
  # Every gate drives a gate-branch buffer, a dummy one where no synthesis gate hangs below it
  if { !$has_gate_branch } {
    lappend dummy_buffers [buffer_beside ${base}_gates_buf BUFx12f_ASAP7_75t_SL $gate $gate_net NULL \
      [expr { round(2.5 * $dbu) }]]
    incr dummy_loads
  }
  if { [llength $pins] > 0 } {
    set lane_net [odb::dbNet_create $block ${base}_lane]
    $lane_net setSigType CLOCK
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $lane_net
    }
    buffer_beside ${base}_lane_buf BUFx4f_ASAP7_75t_SL $gate $gate_net $lane_net \
      [expr { round(-1.0 * $dbu) }]
    incr lane_buffers
  }
  # A lane's gate with no register below it (clk_phy) gets the tree buffer as a dummy load with
  # its output open, as the tree builder's own dummy loads are: without it that lane pin saw
  # its clock 22 ps before the other two at SS.
  set tree_net NULL
  if { [llength $rest] > 0 } {
    set tree_net [odb::dbNet_create $block ${base}_tree]
    $tree_net setSigType CLOCK
    foreach iterm $rest {
      $iterm disconnect
      $iterm connect $tree_net
    }
  }
  if { $tree_net != "NULL" || [llength $pins] > 0 } {
    set tree_buffer [buffer_beside ${base}_tree_buf BUFx12f_ASAP7_75t_SL $gate $gate_net $tree_net \
      [expr { round(1.0 * $dbu) }]]
    if { $tree_net == "NULL" } {
      lappend dummy_buffers $tree_buffer
      incr dummy_loads
    } else {
      incr tree_buffers
    }
  }
}
puts "Clock trunk: [llength $set_gates] divider gates, $lane_buffers lane buffers, $tree_buffers tree\
  buffers, $dummy_loads dummy loads"

# Every register tree on its lanes' mean
source $::env(PROJECT_DIR)/flow/scripts/top_clock_balance.tcl

# The steps of post_cts.tcl, whose slack report reads the fast corner too: the tree stage runs
# with the slow corner alone (flow.mk, top-cts), and the lane's stages hash that file.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper {*}[env_var_or_empty POST_CTS_REPAIR_ARGS]
detailed_placement
check_placement -verbose
global_connect
puts "Clock trunk: worst setup slack at SS after the tree's repair"
report_worst_slack -max -digits 1

# The dummy loads are kept from later repair once global_connect has connected their supplies:
# global_connect skips a cell marked do-not-touch.
foreach inst $dummy_buffers {
  $inst setDoNotTouch 1
}

set latencies [tap_latencies]
report_taps $latencies "taps after the tree and repair"
