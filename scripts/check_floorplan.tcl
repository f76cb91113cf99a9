# Floorplan, pin, macro, scan and layer targets of a placed level
# Run under the level's flow settings (make lane-check, make top-check) with CHECK_ODB naming
# the database. Any miss, or a database or setting that can't be read, exits non-zero.

proc fail { text } {
  lappend ::faults $text
  puts "FAIL  $text"
}

proc pass { text } {
  puts "pass  $text"
}

set ::faults {}
if { [catch {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set level [$block getName]
  set dbu [$block getDbUnitsPerMicron]
} message] } {
  puts "FAIL  cannot read $::env(CHECK_ODB): $message"
  exit 1
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Targets of each level
switch $level {
  byte_lane {
    set targets [dict create \
      utilization $::env(LANE_UTILIZATION) \
      utilization_target 0.58 \
      utilization_range {0.55 0.66} \
      top_layer M5 \
      tall 1 \
      edges {
        south {tx_* rx_* rdqs_div}
        north {dfi_* cfg_* sts_* clk_phy clk_h clk_q rst_n test_mode scan_*}
      } \
      middle {south {rdqs_div} north {clk_phy clk_h clk_q}} \
      macros {}]
  }
  lobsterpot_phy {
    set targets [dict create \
      utilization_range {0.0 1.0} \
      top_layer M7 \
      tall 0 \
      edges {
        south {tx_* rx_* rdqs_div* clk_phy scan_clk clk_rst_n rst_n test_mode scan_en scan_*}
        north {dfi_* clk_dfi_*}
        west {apb_* pclk presetn clk_phy scan_clk clk_rst_n rst_n test_mode scan_en scan_*}
      } \
      middle {} \
      macros {byte_lane {4 R0} fakeram_256x128 {5 {R0 MY}}}]
  }
  default {
    puts "FAIL  no targets for level $level"
    exit 1
  }
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] - $macro_area }]
set utilization [expr { $cell_area / $core_area }]
lassign [dict get $targets utilization_range] low high
set text [format "utilization %.1f%% of the free core (%.0f um2 of cells in %.0f um2)" \
  [expr { 100 * $utilization }] $cell_area $core_area]
if { $utilization < $low || $utilization > $high } {
  fail "$text, outside [expr { 100 * $low }] to [expr { 100 * $high }]%"
} else {
  pass $text
}
if { [dict exists $targets utilization] } {
  if { abs([dict get $targets utilization] - [dict get $targets utilization_target]) > 1e-6 } {
    fail "flow utilization setting [dict get $targets utilization], target\
      [dict get $targets utilization_target]"
  } else {
    pass "flow utilization setting [dict get $targets utilization]"
  }
}
if { [dict get $targets tall] && [$die dy] <= [$die dx] } {
  fail "outline [um [$die dx]] x [um [$die dy]] um is not tall"
} elseif { [dict get $targets tall] } {
  pass "outline [um [$die dx]] x [um [$die dy]] um, tall"
}

# Pin sides
proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}

set edges [dict get $targets edges]
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} bus
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    fail "pin $name is not placed"
    incr misplaced
    continue
  }
  set edge [pin_edge $bterm]
  set allowed {}
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if { [string match $pattern $bus] } {
        lappend allowed $side
      }
    }
  }
  incr checked
  if { [llength $allowed] == 0 } {
    fail "pin $name has no side in the targets"
    incr misplaced
  } elseif { $edge ni $allowed } {
    fail "pin $name is on the $edge edge, expected [join [lsort -unique $allowed] { or }]"
    incr misplaced
  }
}
if { $misplaced == 0 } {
  pass "$checked pins on their edges"
}

# Pins at the middle of an edge
dict for {side names} [dict get $targets middle] {
  set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
  foreach name $names {
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
      fail "pin $name is missing"
      continue
    }
    set box [$bterm getBBox]
    set offset [um [expr { abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) }]]
    if { [pin_edge $bterm] != $side || $offset > 2.0 } {
      fail "pin $name is [format %.2f $offset] um from the middle of the $side edge"
    } else {
      pass "pin $name at the middle of the $side edge ([format %.2f $offset] um off)"
    }
  }
}

# Macros: count, orientation, halos
dict for {master_name rule} [dict get $targets macros] {
  lassign $rule count orientations
  set found [lmap inst $macros {
    expr { [[$inst getMaster] getName] == $master_name ? $inst : [continue] }
  }]
  if { [llength $found] != $count } {
    fail "[llength $found] instances of $master_name, expected $count"
  } else {
    pass "$count instances of $master_name"
  }
  foreach inst $found {
    if { [$inst getOrient] ni $orientations } {
      fail "[$inst getName] is [$inst getOrient], expected [join $orientations { or }]"
    }
  }
}
set before [llength $::faults]
foreach inst $macros {
  set box [$inst getBBox]
  set halo_covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] \
      && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] \
      && double([$area getDX]) * [$area getDY] > double([$box getDX]) * [$box getDY] } {
      set halo_covered 1
    }
  }
  if { [$inst getHalo] != "NULL" } {
    set halo_covered 1
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] \
      && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax] } {
      fail "row [$row getName] runs under [$inst getName]"
      break
    }
  }
  if { !$halo_covered } {
    fail "[$inst getName] has no halo or keep-out"
  }
}
if { [llength $macros] > 0 && [llength $::faults] == $before } {
  pass "[llength $macros] macros upright with keep-outs and no rows beneath"
}

# Lane row, capture logs and southwest corner of the top
if { $level == "lobsterpot_phy" } {
  set before [llength $::faults]
  set previous ""
  foreach index {0 1 2 3} {
    set lane [$block findInst u_lane$index]
    set log ""
    foreach inst $macros {
      if { [string match *u_log_ram$index/* [$inst getName]] } {
        set log $inst
      }
    }
    if { $lane == "NULL" || $log == "" } {
      fail "lane $index or its capture log is missing"
      continue
    }
    set lane_box [$lane getBBox]
    set log_box [$log getBBox]
    if { [$lane_box yMin] - [$core yMin] > 0 } {
      fail "u_lane$index does not stand on the south edge of the core"
    }
    if { $previous != "" && [$lane_box xMin] <= [[$previous getBBox] xMax] } {
      fail "u_lane$index is not east of the lane before it"
    }
    set gap [um [expr { [$log_box xMin] - [$lane_box xMax] }]]
    if { $gap < 0 || $gap > 12.0 || [$log_box yMax] <= [$lane_box yMax] } {
      fail "capture log $index is not in its channel east of u_lane$index ($gap um)\
        with its control end above the lane"
    }
    set previous $lane
  }
  if { [llength $::faults] == $before } {
    pass "lanes in a row along the south edge, each capture log east of its lane"
  }

  set corner_limit [[[$block findInst u_lane0] getBBox] xMin]
  foreach name {clk_phy scan_clk clk_rst_n rst_n test_mode scan_en} {
    set box [[$block findBTerm $name] getBBox]
    if { [$box xMin] > $corner_limit || [$box yMin] > $corner_limit } {
      fail "pin $name is not at the southwest corner"
    }
  }
  if { [llength $::faults] == $before } {
    pass "clock, reset and test pins at the southwest corner"
  }
}

# Scan flops and chains
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    lappend scan_flops $inst
  } elseif { [string match DFFHQN* $master_name] } {
    lappend plain_flops $inst
  }
}
if { [llength $scan_flops] == 0 } {
  fail "no scan flops"
} else {
  pass "[llength $scan_flops] scan flops"
}
foreach inst $plain_flops {
  set excluded 0
  foreach pattern [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {} }] {
    if { [string match $pattern [$inst getName]] } {
      set excluded 1
    }
  }
  if { !$excluded } {
    fail "flop [$inst getName] is not a scan flop and not excluded"
  }
}
# Source of a net through the buffers and inverters that repair may have put on it
proc net_source { net } {
  for { set depth 0 } { $depth < 20 && $net != "NULL" } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      return $driver
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return "NULL"
}

set stitched 0
foreach inst $scan_flops {
  if { [net_source [[$inst findITerm SI] getNet]] != [$inst findITerm QN] } {
    incr stitched
  }
}
if { $stitched == 0 } {
  pass "scan chains not stitched yet, every SI on its own QN"
} else {
  # Follow each chain from its scan_in port through SI, QN and any buffers
  set reached 0
  foreach bterm [$block getBTerms] {
    if { ![string match scan_in* [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    set length 0
    while { $net != "NULL" } {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDFH* [[$inst getMaster] getName]] && $pin == "SI" } {
          set next [[$inst findITerm QN] getNet]
          incr length
        } elseif { [regexp {^(BUF|INV|DLL)} [[$inst getMaster] getName]] \
          && [$iterm isInputSignal] } {
          set next [[$inst getFirstOutput] getNet]
        }
      }
      set net $next
      if { $length > [llength $scan_flops] } {
        break
      }
    }
    incr reached $length
  }
  if { $reached != $stitched } {
    fail "chains from the scan_in ports reach $reached of $stitched stitched flops"
  } else {
    pass "chains reach all $stitched stitched flops"
  }
}

# Routing layers
set limit [[$tech findLayer [dict get $targets top_layer]] getRoutingLevel]
if { [$tech findLayer $::env(MAX_ROUTING_LAYER)] == "NULL" \
  || [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] != $limit } {
  fail "flow MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target [dict get $targets top_layer]"
} else {
  pass "flow MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $limit } {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net getSigType] in {POWER GROUND} || $wire == "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
      $::odb::dbWireDecoder_SHORT] && [[$decoder getLayer] getRoutingLevel] > $limit } {
      incr high_wires
    }
  }
}
if { $high_pins > 0 || $high_wires > 0 } {
  fail "$high_pins pin shapes and $high_wires wires above [dict get $targets top_layer]"
} else {
  pass "no signal pin or wire above [dict get $targets top_layer]"
}

if { [llength $::faults] > 0 } {
  puts "check_floorplan $level: [llength $::faults] failed"
  exit 1
}
puts "check_floorplan $level: passed"
exit 0
