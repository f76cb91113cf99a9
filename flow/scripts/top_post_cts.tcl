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

source $::env(PROJECT_DIR)/flow/scripts/post_cts.tcl

set latencies [tap_latencies]
report_taps $latencies "taps after the tree and repair"
