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
  $iterm connect $best
  incr sram_moves
  puts [format "Clock trunk: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name \
    [$best getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}
puts "Clock trunk: [expr { [llength $::trunk_detached] - $sram_moves }] lane pins back on their gates,\
  $sram_moves SRAM pins on register leaves"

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
  foreach iterm $others {
    if { [[[$iterm getInst] getMaster] getName] eq "byte_lane" } {
      lappend pins $iterm
    } else {
      lappend rest $iterm
    }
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

# Balance of the gate trees
# The tree builder builds the tree below each gate on its own, so trees of one domain end at
# different depths. Each tree whose registers see their clock earlier on average than the
# latest tree's, at SS, gets a chain of buffers between its tree buffer and its tree. With both
# corners loaded a divided clock takes the slow latency up to its gate at both, which leaves the
# slow figures true.
# Off unless TOP_TREE_BALANCE is 1: on its own it leaves the spread inside each tree, where
# registers behind a second gate come late (runs/top-tree-trial-1.rst).
if { [env_var_equals TOP_TREE_BALANCE 1] } {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC_FILE)
  estimate_parasitics -placement

  proc tree_mean { clock } {
    lassign [::clock_arrival::measure $clock] name pins means
    if { ![dict exists $means slow] } {
      utl::error FLW 992 "Clock trunk: no slow-corner arrival for $clock."
    }
    return [expr { [dict get $means slow] * 1e12 }]
  }

  set balanced {}
  for { set lane 0 } { $lane < 4 } { incr lane } {
    dict set balanced clk_h_l$lane "lane_clk_h\\\[$lane\\\]_tree_buf"
    dict set balanced clk_q_l$lane "lane_clk_q\\\[$lane\\\]_tree_buf"
  }
  dict set balanced clk_h shared_clk_h_tree_buf
  dict set balanced clk_q shared_clk_q_tree_buf
  set means {}
  dict for {clock name} $balanced {
    if { [$block findInst $name] == "NULL" } {
      utl::error FLW 993 "Clock trunk: no tree buffer $name for $clock."
    }
    dict set means $clock [tree_mean $clock]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set stage_ps 14.0
  set chained 0
  dict for {clock name} $balanced {
    set stages [expr { int(round(([dict get $means $clock] - $target) / -$stage_ps)) }]
    if { $stages < 1 } {
      continue
    }
    set head [$block findInst $name]
    set output [$head findITerm Y]
    set tree_net [$output getNet]
    $output disconnect
    set previous $output
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set net [odb::dbNet_create $block ${name}_delay$stage]
      $net setSigType CLOCK
      $previous connect $net
      set master [expr { $stage == $stages ? "BUFx12f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL" }]
      set cell [buffer_beside ${name}_delay$stage $master $head $net NULL \
        [expr { round((1.0 + $stage) * $dbu) }]]
      set previous [$cell findITerm Y]
    }
    $previous connect $tree_net
    incr chained $stages
  }
  estimate_parasitics -placement
  set line ""
  dict for {clock name} $balanced {
    append line [format " %s %.1f/%.1f" $clock [dict get $means $clock] [tree_mean $clock]]
  }
  puts "Clock trunk: $chained delay buffers; mean register arrival at SS before/after (ps):$line"
}

source $::env(PROJECT_DIR)/flow/scripts/post_cts.tcl

# The dummy loads are kept from later repair once post_cts.tcl has connected their supplies:
# global_connect skips a cell marked do-not-touch.
foreach inst $dummy_buffers {
  $inst setDoNotTouch 1
}

set latencies [tap_latencies]
report_taps $latencies "taps after the tree and repair"
