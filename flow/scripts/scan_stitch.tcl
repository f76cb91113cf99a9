# Scan chains stitched by location, after global placement
# Each flop's former clock tree is found by tracing its clock net back through buffers,
# inverters and the scan-enabled clock gates to a clock port or to a clock gate held open by
# test_mode (the top's divider sets), taking the functional side of each clock mux. A tree's
# former clock domain is the port it reaches, or the divider set gate it ends on. Each domain
# gets whole chains, each chain runs in serpentine columns from the edge where the scan ports
# sit and back to it, and a lockup latch goes wherever a chain changes tree within its domain.

set block [ord::get_db_block]
set db [ord::get_db]
set start_time [clock milliseconds]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Inversions from a port to a net through buffers and inverters, or -1
proc port_parity { net port } {
  set parity 0
  for { set depth 0 } { $depth < 50 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        return $parity
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_repeater [$driver getInst]] } {
      return -1
    }
    if { [string match INV* [[[$driver getInst] getMaster] getName]] } {
      set parity [expr { 1 - $parity }]
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return -1
}

# Data pin of an AO22 clock mux that passes while test_mode is low
proc functional_clock_pin { inst } {
  if { ![string match AO22* [[$inst getMaster] getName]] } {
    return ""
  }
  foreach {data select} {A1 A2 A2 A1 B1 B2 B2 B1} {
    set net [[$inst findITerm $select] getNet]
    if { $net != "NULL" && [port_parity $net test_mode] == 1 } {
      return $data
    }
  }
  return ""
}

proc clock_tree { net } {
  if { [info exists ::scan_tree($net)] } {
    return $::scan_tree($net)
  }
  set start $net
  set tree ""
  for { set depth 0 } { $depth < 100 && $tree == "" } { incr depth } {
    if { $net == "NULL" } {
      set tree unclocked
      break
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      set bterms [$net getBTerms]
      set tree [expr { [llength $bterms] > 0 ? [[lindex $bterms 0] getName] : "undriven" }]
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [is_repeater $inst] } {
      set net [[$inst getFirstInput] getNet]
    } elseif { [string match ICG* $master_name] } {
      set test_net [[$inst findITerm SE] getNet]
      if { $test_net != "NULL" && [port_parity $test_net test_mode] == 0 } {
        set tree [$inst getName]
      } else {
        set net [[$inst findITerm CLK] getNet]
      }
    } elseif { [set pin [functional_clock_pin $inst]] != "" } {
      set net [[$inst findITerm $pin] getNet]
    } else {
      set tree [$inst getName]
    }
  }
  set ::scan_tree($start) $tree
  return $tree
}

# Former clock domain of a tree: the clock its divider set gate passes in func mode, else the
# port or cell the tree ends on
proc tree_domain { tree } {
  set inst [[ord::get_db_block] findInst $tree]
  if { $inst == "NULL" || ![string match ICG* [[$inst getMaster] getName]] } {
    return $tree
  }
  set gate [$inst getModule]
  if { $gate != "NULL" && [$gate getModInst] != "NULL" \
    && [regexp {^divider_set(\$|$)} [[[$gate getModInst] getParent] getName]] } {
    switch [[$gate getModInst] getName] {
      u_gate_phy { return clk_phy }
      u_gate_h { return clk_h }
      u_gate_q - u_gate_dfi { return clk_q }
    }
  }
  utl::error FLW 955 "Scan: clock gate [string map {\\ {}} $tree] is no gate of a divider set,\
    so its flops have no former clock domain."
}

proc center { object } {
  set box [$object getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  return [list $x $y]
}

# Units in serpentine columns: columns of equal counts across the edge axis, each column run
# along the other axis, the first away from the port edge, and an even number of columns so
# that the run ends on the port edge again
proc serpentine { units axis toward from } {
  set count [llength $units]
  if { $count < 2 } {
    return $units
  }
  set across [expr { $axis == "x" ? 0 : 1 }]
  set along [expr { 1 - $across }]
  set low_across [expr { 1e18 }]
  set high_across [expr { -1e18 }]
  set low_along [expr { 1e18 }]
  set high_along [expr { -1e18 }]
  foreach unit $units {
    set point [dict get $::scan_unit_point $unit]
    set low_across [expr { min($low_across, [lindex $point $across]) }]
    set high_across [expr { max($high_across, [lindex $point $across]) }]
    set low_along [expr { min($low_along, [lindex $point $along]) }]
    set high_along [expr { max($high_along, [lindex $point $along]) }]
  }
  set width [expr { max(1.0, $high_across - $low_across) }]
  set height [expr { max(1.0, $high_along - $low_along) }]
  set columns [expr { 2 * max(1, round(sqrt($count * $width / (3.0 * $height)) / 2.0)) }]
  set columns [expr { min($columns, 2 * ($count / 2)) }]

  set keyed [lmap unit $units { list $unit [lindex [dict get $::scan_unit_point $unit] $across] }]
  set keyed [lsort -real -index 1 $keyed]
  if { abs([lindex $from $across] - $high_across) < abs([lindex $from $across] - $low_across) } {
    set keyed [lreverse $keyed]
  }
  set order {}
  for { set column 0 } { $column < $columns } { incr column } {
    set first [expr { $column * $count / $columns }]
    set last [expr { ($column + 1) * $count / $columns - 1 }]
    set members [lmap item [lrange $keyed $first $last] {
      list [lindex $item 0] [lindex [dict get $::scan_unit_point [lindex $item 0]] $along]
    }]
    set members [lsort -real -index 1 $members]
    # toward is +1 when the ports lie at the high end of the run axis
    if { ($column % 2 == 0) == ($toward > 0) } {
      set members [lreverse $members]
    }
    lappend order {*}[lmap item $members { lindex $item 0 }]
  }
  return $order
}

# Scan flops and their trees
set flops {}
set unscanned 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    lappend flops $inst
  } elseif { [regexp {^(DFF|ASYNC)} $master_name] } {
    incr unscanned
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 951 "Scan: no scan flops in [$block getName]."
}
set unclocked {}
foreach inst $flops {
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  dict set flop_tree $inst $tree
  if { $tree in {unclocked undriven} } {
    lappend unclocked [$inst getName]
  }
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 952 "Scan: no clock source for [llength $unclocked] flops, such as\
    [lindex $unclocked 0]."
}

# Synchroniser stages stay together, first stage first
set unit_of {}
foreach module [$block getModules] {
  if { ![regexp {^sync_2ff(\$|$)} [$module getName]] } {
    continue
  }
  set stages [lmap inst [$module getInsts] {
    expr { [string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue] }
  }]
  set next_stage {}
  set has_previous {}
  foreach inst $stages {
    set nets [list [[$inst findITerm QN] getNet]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [is_repeater $load] } {
          lappend nets [[$load getFirstOutput] getNet]
        } elseif { $load in $stages && $load != $inst && [[$iterm getMTerm] getName] == "D" } {
          dict set next_stage $inst $load
          dict set has_previous $load 1
        }
      }
    }
  }
  foreach inst $stages {
    if { [dict exists $has_previous $inst] } {
      continue
    }
    set unit [list $inst]
    while { [dict exists $next_stage [lindex $unit end]] } {
      lappend unit [dict get $next_stage [lindex $unit end]]
    }
    foreach stage $unit {
      dict set unit_of $stage $unit
    }
  }
}
set units {}
set ::scan_unit_point {}
foreach inst $flops {
  if { [dict exists $unit_of $inst] } {
    set unit [dict get $unit_of $inst]
    if { [lindex $unit 0] != $inst } {
      continue
    }
  } else {
    set unit [list $inst]
  }
  lappend units $unit
  dict set ::scan_unit_point $unit [center [lindex $unit 0]]
}

# Own chains: scan_out bits tied low by the RTL, the others belong to a lower level
set bits {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit] } {
    continue
  }
  set net [$bterm getNet]
  set driver [expr { $net == "NULL" ? "NULL" : [net_driver $net] }]
  while { $driver != "NULL" && [is_repeater [$driver getInst]] } {
    set input [[[$driver getInst] getFirstInput] getNet]
    set driver [expr { $input == "NULL" ? "NULL" : [net_driver $input] }]
  }
  if { $driver != "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    lappend bits $bit
  }
}
set chain_count [llength $bits]
if { $chain_count == 0 } {
  utl::error FLW 953 "Scan: no scan_out port is tied low, so no chain is left to stitch."
}

# Port edge: columns run from it into the core and back
set port_point [center [$block findBTerm "scan_in\[[lindex $bits 0]\]"]]
set die [$block getDieArea]
set distances [dict create \
  north [expr { [$die yMax] - [lindex $port_point 1] }] \
  south [expr { [lindex $port_point 1] - [$die yMin] }] \
  east [expr { [$die xMax] - [lindex $port_point 0] }] \
  west [expr { [lindex $port_point 0] - [$die xMin] }]]
set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
set axis [expr { $edge in {north south} ? "x" : "y" }]
set toward [expr { $edge in {north east} ? 1 : -1 }]

# Flops per former domain
set domain_units {}
set domain_size {}
set tree_domain_of {}
foreach unit $units {
  set tree [dict get $flop_tree [lindex $unit 0]]
  if { ![dict exists $tree_domain_of $tree] } {
    dict set tree_domain_of $tree [tree_domain $tree]
  }
  set domain [dict get $tree_domain_of $tree]
  dict lappend domain_units $domain $unit
  dict incr domain_size $domain [llength $unit]
}
set total [llength $flops]
if { [dict size $domain_size] > $chain_count } {
  utl::error FLW 956 "Scan: [dict size $domain_size] former clock domains\
    ([join [dict keys $domain_size] {, }]) for $chain_count chains."
}

proc centroid { units } {
  set x 0.0
  set y 0.0
  foreach unit $units {
    lassign [dict get $::scan_unit_point $unit] unit_x unit_y
    set x [expr { $x + $unit_x }]
    set y [expr { $y + $unit_y }]
  }
  return [list [expr { $x / [llength $units] }] [expr { $y / [llength $units] }]]
}

# Units of a domain, tree after tree along the port edge, each tree sorted along it too
proc domain_sequence { units across } {
  set trees {}
  foreach unit $units {
    dict lappend trees [dict get $::scan_flop_tree [lindex $unit 0]] $unit
  }
  set tree_points {}
  dict for {tree members} $trees {
    lappend tree_points [list $tree [lindex [centroid $members] $across]]
  }
  set sequence {}
  foreach item [lsort -real -index 1 $tree_points] {
    set keyed [lmap unit [dict get $trees [lindex $item 0]] {
      list $unit [lindex [dict get $::scan_unit_point $unit] $across]
    }]
    lappend sequence {*}[lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
  }
  return $sequence
}

# A sequence of units cut into pieces of equal flop counts
proc cut { sequence pieces } {
  set size 0
  foreach unit $sequence {
    incr size [llength $unit]
  }
  set chains {}
  set chain {}
  set filled 0
  foreach unit $sequence {
    if { [llength $chains] < $pieces - 1 && [llength $chain] > 0 \
      && $filled + [llength $unit] / 2.0 > ([llength $chains] + 1) * $size / double($pieces) } {
      lappend chains $chain
      set chain {}
    }
    lappend chain $unit
    incr filled [llength $unit]
  }
  lappend chains $chain
  return $chains
}

# One chain for each domain, and each next chain to the domain with the longest ones
set across [expr { $axis == "x" ? 0 : 1 }]
set ::scan_flop_tree $flop_tree
set domain_chains {}
foreach domain [dict keys $domain_size] {
  dict set domain_chains $domain 1
}
for { set given [dict size $domain_chains] } { $given < $chain_count } { incr given } {
  set longest ""
  dict for {domain count} $domain_chains {
    set length [expr { double([dict get $domain_size $domain]) / $count }]
    if { $longest == "" || $length > $best } {
      set longest $domain
      set best $length
    }
  }
  dict incr domain_chains $longest
}
set chains {}
dict for {domain count} $domain_chains {
  lappend chains {*}[cut [domain_sequence [dict get $domain_units $domain] $across] $count]
  set tree_count [llength [lsort -unique [lmap unit [dict get $domain_units $domain] {
    dict get $flop_tree [lindex $unit 0]
  }]]]
  utl::info FLW 957 "Scan: [string map {\\ {}} $domain] domain, [dict get $domain_size $domain]\
    flops, $tree_count trees, $count chains."
}

# Chains to port bits, both in order along the port edge
set keyed [lmap chain $chains { list $chain [lindex [centroid $chain] $across] }]
set chains [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
set keyed [lmap bit $bits {
  list $bit [lindex [center [$block findBTerm "scan_in\[$bit\]"]] $across]
}]
set bits [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]

# Port buffers of the same master as those that port buffering made
set buffer_master "NULL"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $buffer_master != "NULL" || [$bterm getIoType] != "INPUT" || $net == "NULL" \
    || [llength [$net getITerms]] != 1 } {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if { [string match BUF* [$master getName]] } {
    set buffer_master $master
  }
}
if { $buffer_master == "NULL" } {
  regexp {_ASAP7_75t_\w+$} [[[lindex $flops 0] getMaster] getName] flavor
  set buffer_master [$db findMaster BUFx2$flavor]
}
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

proc place_near { inst point } {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  lassign $point x y
  set x [expr { min(max(int($x), [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(int($y), [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set ties {}
set lockup_total 0
set lengths {}
foreach bit $bits chain $chains {
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set out_term [$block findBTerm "scan_out\[$bit\]"]

  # Input buffer on scan_in, the one port buffering made or a new one
  set in_net [$in_term getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in_$bit"]
    $in_term connect $in_net
  }
  set net "NULL"
  foreach iterm [$in_net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set net [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  if { $net == "NULL" } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${bit}_buffer"]
    set net [odb::dbNet_create $block "scan_in_${bit}_buffered"]
    [$buffer getFirstInput] connect $in_net
    [$buffer getFirstOutput] connect $net
    place_near $buffer [center $in_term]
  }

  # Segments of one tree each, in serpentine order from the point reached so far
  set segments {}
  foreach unit $chain {
    dict lappend segments [dict get $flop_tree [lindex $unit 0]] $unit
  }
  set point [center $in_term]
  set elements {}
  set previous_tree ""
  set previous_flop ""
  set lockups 0
  set inversions 0
  set trees {}
  dict for {tree members} $segments {
    lappend trees $tree
    foreach unit [serpentine $members $axis $toward $point] {
      if { $previous_tree != "" && $tree != $previous_tree } {
        incr lockups
        set name "scan_lockup_${bit}_$lockups"
        set latch [odb::dbInst_create $block $latch_master $name]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        place_near $latch [center $previous_flop]
        lappend elements $latch
        set net $latch_net
      }
      foreach inst $unit {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        if { $net == "NULL" } {
          set net [odb::dbNet_create $block "[$inst getName]_qn"]
          [$inst findITerm QN] connect $net
        }
        lappend elements $inst
        incr inversions
        set previous_flop $inst
      }
      set previous_tree $tree
      set point [center [lindex $unit end]]
    }
  }

  # Output buffer on scan_out, moved off the tie
  set out_net [$out_term getNet]
  set driver [net_driver $out_net]
  set driver_inst [$driver getInst]
  if { [is_repeater $driver_inst] } {
    set buffer_input [$driver_inst getFirstInput]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    if { [string match INV* [[$driver_inst getMaster] getName]] } {
      incr inversions
    }
  } else {
    set tie_net "NULL"
    $driver disconnect
    if { [string match TIE* [[$driver_inst getMaster] getName]] } {
      odb::dbInst_destroy $driver_inst
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${bit}_buffer"]
    [$buffer getFirstInput] connect $net
    [$buffer getFirstOutput] connect $out_net
    place_near $buffer [center $out_term]
  }
  if { $tie_net != "NULL" } {
    lappend ties $tie_net
  }

  set domain [string map {\\ {}} [join [lsort -unique [lmap tree $trees {
    dict get $tree_domain_of $tree
  }]] +]]
  set flop_count [expr { [llength $elements] - $lockups }]
  puts $report "chain $bit in scan_in\[$bit\] out scan_out\[$bit\] domain $domain\
    flops $flop_count lockups $lockups inversions $inversions"
  # Names as in the written netlist, without the database's escapes
  foreach element $elements {
    puts $report "  [string map {\\ {}} [$element getName]] [[$element getMaster] getName]"
  }
  incr lockup_total $lockups
  lappend lengths $flop_count
}

# Ties left without a load
foreach tie_net [lsort -unique $ties] {
  set loads 0
  set tie ""
  foreach iterm [$tie_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$tie_net getBTerms]] == 0 } {
    if { $tie != "" } {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
}

puts $report "total chains $chain_count flops $total lockups $lockup_total excluded $unscanned"
close $report
set seconds [expr { ([clock milliseconds] - $start_time) / 1000.0 }]
utl::info FLW 954 "Scan: $chain_count chains of [join $lengths {, }] flops, $lockup_total lockup\
  latches, $unscanned flops left out, in $seconds s."
