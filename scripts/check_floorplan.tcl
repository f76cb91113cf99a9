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
        north {dfi_* cfg_* sts_* clk_phy clk_h clk_q rst_n clk_rst_n test_mode scan_*}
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
    set band [expr { [um [expr { [$lane_box yMin] - [$core yMin] }]] }]
    if { $band > $::env(TOP_PORT_BAND) + $::env(MACRO_ROWS_HALO_Y) + 0.01 } {
      fail "u_lane$index does not stand on the port-buffer band at the south edge of the core\
        ([format %.2f $band] um above it)"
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
# Chains are traced from the database, through buffers and inverters, and compared with the
# stitcher's report. Trees are the clock ports, the clock gates held open by test_mode and
# anything else a clock net cannot be traced through. A tree's former clock domain is the
# clock its divider set gate passes in func mode, or the tree itself.
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The scan_en tree that repair builds runs some 80 buffers deep at the top, hence the limit
proc scan_port_parity { net port { depth_name "" } } {
  if { $depth_name != "" } {
    upvar $depth_name depth
  }
  set parity 0
  for { set depth 0 } { $depth < 500 && $net != "NULL" } { incr depth } {
    if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0 } {
      return $parity
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" || ![scan_repeater [$driver getInst]] } {
      return -1
    }
    if { [string match INV* [[[$driver getInst] getMaster] getName]] } {
      set parity [expr { 1 - $parity }]
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return -1
}

proc scan_tree { net } {
  if { [info exists ::scan_tree_of($net)] } {
    return $::scan_tree_of($net)
  }
  set start $net
  set tree ""
  for { set depth 0 } { $depth < 100 && $tree == "" } { incr depth } {
    set driver [expr { $net == "NULL" ? "NULL" : [scan_driver $net] }]
    if { $driver == "NULL" } {
      set bterms [expr { $net == "NULL" ? {} : [$net getBTerms] }]
      set tree [expr { [llength $bterms] > 0 ? [[lindex $bterms 0] getName] : "none" }]
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [scan_repeater $inst] } {
      set net [[$inst getFirstInput] getNet]
    } elseif { [string match ICG* $master_name] } {
      set test_net [[$inst findITerm SE] getNet]
      if { $test_net != "NULL" && [scan_port_parity $test_net test_mode] == 0 } {
        set tree [$inst getName]
      } else {
        set net [[$inst findITerm CLK] getNet]
      }
    } elseif { [string match AO22* $master_name] } {
      set tree [$inst getName]
      foreach {data select} {A1 A2 A2 A1 B1 B2 B2 B1} {
        set select_net [[$inst findITerm $select] getNet]
        if { $select_net != "NULL" && [scan_port_parity $select_net test_mode] == 1 } {
          set net [[$inst findITerm $data] getNet]
          set tree ""
          break
        }
      }
    } else {
      set tree [$inst getName]
    }
  }
  set ::scan_tree_of($start) $tree
  return $tree
}

# Former clock domain of a tree, empty for a test_mode gate outside a divider set
proc scan_domain { tree } {
  set inst [[ord::get_db_block] findInst $tree]
  if { $inst == "NULL" || ![string match ICG* [[$inst getMaster] getName]] } {
    return $tree
  }
  set gate [$inst getModule]
  if { $gate == "NULL" || [$gate getModInst] == "NULL" \
    || ![regexp {^divider_set(\$|$)} [[[$gate getModInst] getParent] getName]] } {
    return ""
  }
  switch [[$gate getModInst] getName] {
    u_gate_phy { return clk_phy }
    u_gate_h { return clk_h }
    u_gate_q - u_gate_dfi { return clk_q }
  }
  return ""
}

# Loads of a net behind buffers and inverters, each with the inverters passed
proc scan_loads { net } {
  set loads {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net parity
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend loads [list $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [scan_repeater $inst] } {
        set inverting [string match INV* [[$inst getMaster] getName]]
        lappend pending [list [[$inst getFirstOutput] getNet] [expr { $parity ^ $inverting }]]
      } else {
        lappend loads [list $iterm $parity]
      }
    }
  }
  return $loads
}

proc scan_name { object } {
  return [string map {\\ {}} [$object getName]]
}

set scan_flops {}
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    lappend scan_flops $inst
  }
  if { [regexp {^(SDF|DFF|ASYNC)} $master_name] } {
    lappend flops $inst
  }
}
if { [llength $scan_flops] == 0 } {
  fail "no scan flops"
} else {
  pass "[llength $scan_flops] scan flops"
}

# Scan enable of every scan flop
set off_enable 0
set enable_depth 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if { ![info exists enable_parity($net)] } {
    set depth 0
    set enable_parity($net) [expr { $net == "NULL" ? -1 : [scan_port_parity $net scan_en depth] }]
    if { $enable_parity($net) == 0 } {
      set enable_depth [expr { max($enable_depth, $depth) }]
    }
  }
  if { $enable_parity($net) != 0 } {
    incr off_enable
  }
}
if { $off_enable > 0 } {
  fail "$off_enable scan flops have SE off scan_en"
} elseif { [llength $scan_flops] > 0 } {
  pass "every scan flop on scan_en, through at most $enable_depth buffers and inverters"
}

# Ports: chains of this level, and chains passed on to a block below through buffers at most
proc scan_source { net } {
  for { set depth 0 } { $depth < 50 && $net != "NULL" } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "NULL" || ![scan_repeater [$driver getInst]] } {
      return $driver
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return "NULL"
}

set own_bits {}
set passed 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] } {
    continue
  }
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  if { $out_term == "NULL" } {
    fail "scan_in\[$bit\] has no scan_out\[$bit\]"
    continue
  }
  set block_pins [lmap load [scan_loads [$bterm getNet]] {
    set object [lindex $load 0]
    expr { [string match *dbITerm $object] && [[[$object getInst] getMaster] isBlock] \
      ? $object : [continue] }
  }]
  if { [llength $block_pins] == 0 } {
    lappend own_bits $bit
    continue
  }
  set in_pin [lindex $block_pins 0]
  set in_name [[$in_pin getMTerm] getName]
  set out_pin [expr { [$out_term getNet] == "NULL" ? "NULL" : [scan_source [$out_term getNet]] }]
  if { [llength $block_pins] != 1 || $out_pin == "NULL" \
    || [$out_pin getInst] != [$in_pin getInst] \
    || ![regexp {^scan_in(\[\d+\])$} $in_name -> index] \
    || [[$out_pin getMTerm] getName] != "scan_out$index" } {
    fail "scan_in\[$bit\] and scan_out\[$bit\] do not pass through one pin pair of a block"
  } else {
    incr passed
  }
}
if { $passed > 0 } {
  pass "$passed chains pass through the blocks' scan pins"
}

# Chains from their scan_in ports
set chains {}
set in_chain {}
set lockup_count 0
set mixed 0
foreach bit [lsort -integer $own_bits] {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set elements {}
  set inversions 0
  set previous ""
  set latch ""
  set ended 0
  set domains_met {}
  while { !$ended } {
    set terminals {}
    foreach load [scan_loads $net] {
      lassign $load object parity
      if { [string match *dbBTerm $object] } {
        if { [string match scan_out* [$object getName]] } {
          lappend terminals $load
        }
        continue
      }
      set pin [[$object getMTerm] getName]
      set master_name [[[$object getInst] getMaster] getName]
      if { ([string match SDFH* $master_name] && $pin == "SI") \
        || ([string match DLL* $master_name] && $pin == "D") } {
        lappend terminals $load
      }
    }
    set last [expr { $previous == "" ? "scan_in\[$bit\]" : [scan_name $previous] }]
    if { [llength $terminals] != 1 } {
      fail "chain $bit [expr { [llength $terminals] == 0 ? {breaks} : {forks} }] after $last"
      break
    }
    lassign [lindex $terminals 0] object parity
    incr inversions $parity
    if { [string match *dbBTerm $object] } {
      if { [$object getName] != "scan_out\[$bit\]" } {
        fail "chain $bit ends on [$object getName]"
      }
      set ended 1
      break
    }
    set inst [$object getInst]
    if { [dict exists $in_chain $inst] } {
      fail "chain $bit reaches [scan_name $inst] a second time"
      break
    }
    dict set in_chain $inst $bit
    lappend elements $inst
    if { [string match DLL* [[$inst getMaster] getName]] } {
      set latch $inst
      incr lockup_count
      set net [[$inst findITerm Q] getNet]
      continue
    }

    # Trees on both sides of each link
    incr inversions
    set tree [scan_tree [[$inst findITerm CLK] getNet]]
    dict set domains_met [scan_domain $tree] $tree
    if { $previous != "" } {
      set previous_tree [scan_tree [[$previous findITerm CLK] getNet]]
      if { $tree != $previous_tree && $latch == "" } {
        fail "chain $bit crosses from $previous_tree to $tree after [scan_name $previous]\
          without a lockup latch"
      } elseif { $tree != $previous_tree \
        && [scan_tree [[$latch findITerm CLK] getNet]] != $previous_tree } {
        fail "lockup latch [scan_name $latch] of chain $bit is not clocked by $previous_tree"
      }
    }
    set previous $inst
    set latch ""
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $bit [dict create elements $elements inversions $inversions ended $ended \
    domains [dict keys $domains_met]]
  if { [dict exists $domains_met ""] } {
    incr mixed
    fail "chain $bit holds flops on [string map {\\ {}} [dict get $domains_met {}]],\
      a test_mode clock gate outside a divider set, whose former clock domain is unknown"
  } elseif { [dict size $domains_met] > 1 } {
    incr mixed
    fail "chain $bit holds flops of former clock domains\
      [join [lmap domain [dict keys $domains_met] { string map {\\ {}} $domain }] { and }]"
  }
}
if { $mixed == 0 && [dict size $chains] > 0 } {
  pass "each of [dict size $chains] chains in one former clock domain"
}

# Chain lengths. Each former clock domain fills whole chains of its own, and the longest chain
# may reach the shortest longest chain that allows. Two more flops allow for a synchroniser's
# stages, which stay together.
set domain_size {}
foreach inst $scan_flops {
  dict incr domain_size [scan_domain [scan_tree [[$inst findITerm CLK] getNet]]]
}
set chain_count [llength $own_bits]
set lengths {}
dict for {bit chain} $chains {
  lappend lengths [llength [lmap inst [dict get $chain elements] {
    expr { [string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue] }
  }]]
}
if { [dict size $domain_size] > $chain_count } {
  fail "[dict size $domain_size] former clock domains for $chain_count chains"
} elseif { [llength $scan_flops] > 0 && [llength $lengths] > 0 } {
  set allowed [expr { int(ceil([llength $scan_flops] / double($chain_count))) }]
  while { 1 } {
    set needed 0
    set shares {}
    dict for {domain size} $domain_size {
      set count [expr { int(ceil($size / double($allowed))) }]
      incr needed $count
      lappend shares "[string map {\\ {}} $domain] $size in $count"
    }
    if { $needed <= $chain_count } {
      break
    }
    incr allowed
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set text "chain lengths [join $lengths {, }], longest $longest, bound [expr { $allowed + 2 }]\
    from whole chains for each former clock domain ([join $shares {, }])"
  if { $longest > $allowed + 2 } {
    fail $text
  } else {
    pass $text
  }

  # Even chains within each domain
  set domain_lengths {}
  foreach {bit chain} $chains length $lengths {
    if { [llength [dict get $chain domains]] == 1 } {
      dict lappend domain_lengths [lindex [dict get $chain domains] 0] $length
    }
  }
  set uneven 0
  set spans {}
  dict for {domain members} $domain_lengths {
    set bound [expr { int(ceil([dict get $domain_size $domain] / double([llength $members]))) + 2 }]
    set longest [tcl::mathfunc::max {*}$members]
    lappend spans "[string map {\\ {}} $domain] [tcl::mathfunc::min {*}$members] to $longest\
      flops in [llength $members] chain[expr { [llength $members] > 1 ? {s} : {} }], bound $bound"
    if { $longest > $bound } {
      incr uneven
    }
  }
  set text "chains within each former clock domain ([join $spans {, }])"
  if { $uneven > 0 } {
    fail $text
  } else {
    pass $text
  }
}

# Synchroniser stages: each but the last drives its next stage alone
set before [llength $::faults]
set synchronisers 0
foreach module [$block getModules] {
  if { ![regexp {^sync_2ff(\$|$)} [$module getName]] } {
    continue
  }
  incr synchronisers
  set stages [lmap inst [$module getInsts] {
    expr { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] ? $inst : [continue] }
  }]
  if { [llength $stages] == 0 } {
    fail "synchroniser [[$module getModInst] getHierarchicalName] holds no flops in the database"
  }
  foreach inst $stages {
    set loads [scan_loads [[$inst findITerm QN] getNet]]
    set next ""
    foreach load $loads {
      set object [lindex $load 0]
      if { [string match *dbITerm $object] && [$object getInst] in $stages \
        && [[$object getMTerm] getName] == "D" } {
        set next [$object getInst]
      }
    }
    if { $next == "" } {
      continue
    }
    foreach load $loads {
      set object [lindex $load 0]
      if { [string match *dbITerm $object] && [$object getInst] == $next } {
        continue
      }
      set load_name [expr { [string match *dbITerm $object] ? [scan_name [$object getInst]] \
        : [$object getName] }]
      fail "synchroniser stage [scan_name $inst] drives $load_name besides its next stage"
    }
  }
}
if { [llength $::faults] == $before } {
  pass "$synchronisers synchronisers, each stage but the last driving only the next"
}

# Flops outside the chains
set excluded 0
set strays {}
foreach inst $flops {
  if { [dict exists $in_chain $inst] } {
    continue
  }
  incr excluded
  set matched 0
  foreach pattern [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {} }] {
    if { [string match $pattern [$inst getName]] } {
      set matched 1
    }
  }
  if { !$matched } {
    lappend strays [scan_name $inst]
  }
}
if { [llength $strays] > 0 } {
  fail "[llength $strays] flops are in no chain and not in SCAN_EXCLUDE:\
    [join [lrange $strays 0 4] {, }][expr { [llength $strays] > 5 ? { ...} : {} }]"
} else {
  pass "$excluded flops outside the chains, all in SCAN_EXCLUDE"
}

# Stitcher's report against the database
set report_path [file join $::env(REPORTS_DIR) scan_chains.txt]
if { [catch { open $report_path } report] } {
  fail "cannot read $report_path"
} else {
  set reported {}
  set bit ""
  set total ""
  while { [gets $report line] >= 0 } {
    if { [regexp {^chain (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] domain (\S+) flops\
        (\d+) lockups (\d+) inversions (\d+)$} $line -> bit in_bit out_bit domain flop_count \
        lockups inversions] && $bit == $in_bit && $bit == $out_bit } {
      dict set reported $bit [dict create elements {} domain $domain flops $flop_count \
        lockups $lockups inversions $inversions]
    } elseif { [regexp {^  (\S+) (\S+)$} $line -> name master_name] && $bit != "" } {
      dict with reported $bit {
        lappend elements $name
      }
    } elseif { [regexp {^total chains (\d+) flops (\d+) lockups (\d+) excluded (\d+)$} $line \
        -> total_chains total_flops total_lockups total_excluded] } {
      set total [list $total_chains $total_flops $total_lockups $total_excluded]
    } else {
      fail "$report_path: unparsed line '$line'"
    }
  }
  close $report
  set before [llength $::faults]
  dict for {bit chain} $chains {
    set names [lmap inst [dict get $chain elements] { scan_name $inst }]
    if { ![dict exists $reported $bit] } {
      fail "chain $bit is not in $report_path"
    } elseif { $names != [dict get $reported $bit elements] } {
      fail "chain $bit differs from $report_path"
    } elseif { [dict get $chain inversions] != [dict get $reported $bit inversions] } {
      fail "chain $bit has [dict get $chain inversions] inversions, the report\
        [dict get $reported $bit inversions]"
    } elseif { [set domain [join [lsort -unique [lmap domain [dict get $chain domains] {
        string map {\\ {}} $domain
      }]] +]] != [dict get $reported $bit domain] } {
      fail "chain $bit is in former clock domain $domain, the report says\
        [dict get $reported $bit domain]"
    }
  }
  if { [dict size $reported] != [dict size $chains] } {
    fail "$report_path lists [dict size $reported] chains, the database has [dict size $chains]"
  }
  if { $total != [list [dict size $chains] [llength $scan_flops] $lockup_count $excluded] } {
    fail "$report_path total '$total' against [dict size $chains] chains,\
      [llength $scan_flops] flops, $lockup_count lockups, $excluded excluded"
  }
  if { [llength $::faults] == $before } {
    pass "[dict size $chains] chains with $lockup_count lockup latches, as in $report_path"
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
