# Top register trees on the lanes' registers
# The lanes are hardened, so their registers see the clock at their pins plus their own tree.
# Each top register tree gets a delay chain at its head that brings its mean arrival at SS to the
# lanes' mean for its domain (TOP_LANE_TREE_PS holds the lane trees' share). A tree that comes
# later than that is reported, and no tree is lifted to the latest one.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::balance_chains {}
set leaf_tree {}
set ::balance_stage_master BUFx4f_ASAP7_75t_SL
set ::balance_driver_master BUFx12f_ASAP7_75t_SL

proc slow_arrival { pin_name } {
  set pin [sta::find_pin $pin_name]
  if { $pin eq "NULL" } {
    set pin [lindex [sta::find_port_pins_matching $pin_name 0 0] 0]
  }
  if { $pin eq "" || $pin eq "NULL" } {
    utl::error FLW 995 "Clock balance: no pin $pin_name."
  }
  sta::worst_slack_cmd max
  set times {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if { [lindex $key 1] eq "slow" && [lindex $key 2] eq "rise" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    utl::error FLW 996 "Clock balance: no clock reaches $pin_name at SS."
  }
  return [expr { 1e12 * [tcl::mathfunc::max {*}$times] }]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The head of a register's tree: the first gate, mux or branch buffer above it
proc tree_head { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] || [string match AO22* $master]
         || [string match *_tree_buf $name] || [string match *_regs_buf $name] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# {head {domain D times T pins P}} at SS over every register of the top
proc measure_trees { } {
  set domains {}
  set times {}
  set pins {}
  set leaves {}
  dict for {clock clock_pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set domain [regsub {_l\d$} $clock {}]
    dict for {pin corners} $clock_pins {
      if { ![dict exists $corners slow] } {
        continue
      }
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if { $iterm eq "" || $iterm == "NULL" } {
        continue
      }
      set head [tree_head $iterm]
      if { $head == "NULL" } {
        continue
      }
      set name [$head getName]
      set time [expr { 1e12 * [dict get $corners slow] }]
      dict set domains $name $domain
      dict lappend times $name $time
      dict lappend pins $name [get_full_name $pin]
      dict lappend leaves $name [[$iterm getNet] getName] $time
    }
  }
  set trees {}
  dict for {name domain} $domains {
    set leaf_times {}
    foreach {leaf time} [dict get $leaves $name] {
      dict lappend leaf_times $leaf $time
    }
    dict set trees $name [dict create domain $domain times [dict get $times $name] \
      pins [dict get $pins $name] leaves $leaf_times]
  }
  return $trees
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# A chain of stages between a head and everything it drives but its branch buffers and lane pins
proc insert_chain { head stages { with_blocks 0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set output [output_iterm $head]
  set net [$output getNet]
  set moved {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst == $head || ![$iterm isInputSignal] } {
      continue
    }
    if { [string match *_gates_buf [$inst getName]] || [string match *_lane_buf [$inst getName]]
         || ([[$inst getMaster] isBlock] && !$with_blocks) } {
      continue
    }
    lappend moved $iterm
  }
  set ports [$net getBTerms]
  if { [llength $moved] + [llength $ports] == 0 } {
    return 0
  }
  # A tree buffer's name holds an escaped '/' (clkbuf_0_u_apb_regfile\/_1577_), and a stray
  # backslash in the stages' names breaks the SPEF reader
  regsub -all {\\?/} [$head getName] _ base
  set count [expr { [dict exists $::balance_chains $base] ? [dict get $::balance_chains $base] : 0 }]
  dict set ::balance_chains $base [expr { $count + $stages }]
  lassign [$head getLocation] x y
  # The first stage starts 1 um clear of the head: legalised one site from a clock gate, it left
  # an M2 spacing error at the gate's output that no routing pass removed
  set x [expr { $x + [[$head getMaster] getWidth] }]
  # The last stage drives what the head drove, so it copies a buffer head's cell: a leaf chain
  # ending in a weaker cell than the tree's leaf buffer left 264 clock pins over the slew limit
  set last_master $::balance_driver_master
  if { [regexp {^BUF} [[$head getMaster] getName]] } {
    set last_master [[$head getMaster] getName]
  }
  set input $net
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set index [expr { $count + $stage }]
    set master [expr { $stage == $stages ? $last_master : $::balance_stage_master }]
    set cell [odb::dbInst_create $block [$db findMaster $master] ${base}_delay$index]
    $cell setLocation [expr { $x + round((0.4 + 0.6 * $stage) * $dbu) }] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    set input [odb::dbNet_create $block ${base}_delay$index]
    $input setSigType CLOCK
    [$cell findITerm Y] connect $input
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $input
  }
  foreach port $ports {
    $port disconnect
    $port connect $input
    # The head's net must not keep the port's name, or the written netlist joins the two
    if { [$net getName] eq [$port getName] } {
      $net rename [$port getName]_chain
    }
  }
  return $stages
}

# Lane pins on the latest of the twelve
# The three gates of a set carry the same buffers, but their wires differ after legalisation,
# which left a lane's pins up to 16 ps apart. Each early pin gets stages between its lane buffer
# and the pin.
set pin_times {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  foreach domain {clk_phy clk_h clk_q} {
    dict set pin_times u_lane$lane/$domain [slow_arrival u_lane$lane/$domain]
  }
}
set latest_pin [tcl::mathfunc::max {*}[dict values $pin_times]]
set trimmed 0
dict for {pin time} $pin_times {
  set stages [expr { int(floor(($latest_pin - $time) / 12.0 + 0.5)) }]
  if { $stages < 1 } {
    continue
  }
  lassign [split $pin /] lane_name pin_name
  set net [[[$block findInst $lane_name] findITerm $pin_name] getNet]
  set lane_buffer [[$net getFirstOutput] getInst]
  if { ![string match *_lane_buf [$lane_buffer getName]] } {
    utl::error FLW 998 "Clock balance: $pin is not driven by a lane buffer."
  }
  incr trimmed [insert_chain $lane_buffer $stages 1]
}
if { $trimmed > 0 } {
  estimate_parasitics -placement
}
puts [format "Clock balance: twelve lane pins %.1f to %.1f ps at SS, %d trim stages" \
  [tcl::mathfunc::min {*}[dict values $pin_times]] $latest_pin $trimmed]

# Targets from the lane pins
set ::balance_targets {}
foreach {domain offset} $::env(TOP_LANE_TREE_PS) {
  set pins {}
  for { set lane 0 } { $lane < 4 } { incr lane } {
    lappend pins [slow_arrival u_lane$lane/$domain]
  }
  dict set ::balance_targets $domain [expr { [mean $pins] + $offset }]
  puts [format "Clock balance: %s lane pins %.1f ps, lane tree %.1f ps, target %.1f ps at SS" \
    $domain [mean $pins] $offset [dict get $::balance_targets $domain]]
}

proc report_trees { trees heading } {
  set targets $::balance_targets
  puts "Clock balance: $heading"
  foreach name [lsort [dict keys $trees]] {
    set domain [dict get $trees $name domain]
    set times [dict get $trees $name times]
    set target [expr { [dict exists $targets $domain] ? [format %.1f [dict get $targets $domain]] : "-" }]
    puts [format "  %-8s %5d registers  %6.1f to %6.1f, mean %6.1f ps, target %s  %s" $domain \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
      $target $name]
  }
}

# Delay chains
# First at each tree's head, as far as its latest leaf allows, then at each leaf that is still
# early, twice. The first round assumes 15 ps a stage, later ones use what the last one gave.
set stage_ps 15.0
set trees [measure_trees]
report_trees $trees "register trees as built"
set pclk_means {}
dict for {name tree} $trees {
  if { [dict get $tree domain] eq "pclk" } {
    dict for {leaf times} [dict get $tree leaves] {
      lappend pclk_means [mean $times]
    }
  }
}
if { [llength $pclk_means] > 0 } {
  dict set ::balance_targets pclk [tcl::mathfunc::max {*}$pclk_means]
}

proc leaf_driver { net_name } {
  set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
  return [expr { $driver == "NULL" ? "NULL" : [$driver getInst] }]
}

# Lone late registers on a branch of their own
# A register alone at a leaf far from its tree, or one well after its own leaf, such as a scan
# lockup latch that opens on the falling edge, which the tree passes some 35 ps later than the
# rising one, can see its clock 90 ps after the rest of its tree. It gets a buffer of its own
# fed from the net above its leaf. (Fed from the top of the tree, three such buffers loaded the
# shared clk_q tree's root and made all of it 50 ps later.)
proc tree_parent_net { leaf_net } {
  set driver [[[ord::get_db_block] findNet $leaf_net] getFirstOutput]
  if { $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set targets $::balance_targets
set lone 0
dict for {name tree} $trees {
  set domain [dict get $tree domain]
  if { ![dict exists $targets $domain] } {
    continue
  }
  foreach pin [dict get $tree pins] time [dict get $tree times] {
    if { $time < [dict get $targets $domain] + 40.0 } {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin [sta::find_pin $pin]] 0]
    set leaf [$iterm getNet]
    set mates [dict get $tree leaves [$leaf getName]]
    if { [llength $mates] > 2 && $time < [mean $mates] + 20.0 } {
      continue
    }
    set top [tree_parent_net [$leaf getName]]
    if { $top == "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    set base [string map {/ _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_driver_master] \
      ${base}_clk_buf]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${base}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $top
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    incr lone
  }
}
if { $lone > 0 } {
  estimate_parasitics -placement
  set trees [measure_trees]
}
puts "Clock balance: $lone lone late registers fed from above their leaves"

set chained {}
foreach round {heads leaves leaves} {
  set set_errors {}
  set added {}
  dict for {name tree} $trees {
    set domain [dict get $tree domain]
    if { ![dict exists $targets $domain] } {
      continue
    }
    set target [dict get $targets $domain]
    if { [string match *_regs_buf $name] } {
      lappend set_errors [expr { $target - [mean [dict get $tree times]] }]
      continue
    }
    if { $round eq "heads" } {
      set latest [tcl::mathfunc::max {*}[lmap {leaf times} [dict get $tree leaves] { mean $times }]]
      set stages [expr { int(floor(($target - $latest) / $stage_ps + 0.5)) }]
      if { $stages >= 1 } {
        dict set added $name [insert_chain [$block findInst $name] $stages]
      }
      continue
    }
    dict for {leaf times} [dict get $tree leaves] {
      set stages [expr { int(floor(($target - [mean $times]) / $stage_ps + 0.5)) }]
      set driver [leaf_driver $leaf]
      if { $stages >= 1 && $driver != "NULL" } {
        dict set added $leaf [insert_chain $driver $stages]
        dict set leaf_tree $leaf $name
      }
    }
  }
  # The five divider sets keep the same cells, so their registers share one chain length
  if { [llength $set_errors] > 0 } {
    set stages [expr { int(floor([mean $set_errors] / $stage_ps + 0.5)) }]
    if { $stages >= 1 } {
      foreach name $::trunk_register_branches {
        dict set added $name [insert_chain [$block findInst $name] $stages]
      }
    }
  }
  estimate_parasitics -placement
  set after [measure_trees]
  set gains {}
  dict for {key stages} $added {
    if { [dict exists $trees $key] && [dict exists $after $key] } {
      set before_mean [mean [dict get $trees $key times]]
      set after_mean [mean [dict get $after $key times]]
    } else {
      continue
    }
    lappend gains [expr { ($after_mean - $before_mean) / $stages }]
  }
  if { [llength $gains] > 0 } {
    set stage_ps [expr { max(5.0, [mean $gains]) }]
  }
  puts [format "Clock balance: %s, %d stages on %d branches, %.1f ps a stage" $round \
    [tcl::mathop::+ 0 {*}[dict values $added]] [dict size $added] $stage_ps]
  set trees $after
}
report_trees $trees "register trees after the chains"

# Scan clock into the APB registers
# In shift mode the APB registers take scan_clk from the shared tap through their mux, so their
# mux input is delayed to meet the clk_q registers with the depth of the pclk tree on top.
set pclk_times {}
dict for {name tree} $trees {
  if { [dict get $tree domain] eq "pclk" } {
    lappend pclk_times {*}[dict get $tree times]
  }
}
set apb_mux [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] \
  {^u_clock_reset[./]u_apb_mux[./]u_mux$}] 0]
if { [llength $pclk_times] > 0 && $apb_mux ne "" } {
  set depth [expr { [mean $pclk_times] - [slow_arrival $apb_mux/B1] }]
  set wanted [expr { [dict get $targets clk_q] - $depth }]
  set scan_error [expr { $wanted - [slow_arrival $apb_mux/A1] }]
  set stages [expr { int(floor($scan_error / $stage_ps + 0.5)) }]
  if { $stages >= 1 } {
    insert_chain [$block findInst clk_trunk_scan_pclk_buf] $stages
    estimate_parasitics -placement
  }
  puts [format "Clock balance: APB test input %.1f ps at SS with %d stages, wanted %.1f (pclk tree %.1f ps)" \
    [slow_arrival $apb_mux/A1] [expr { max($stages, 0) }] $wanted $depth]
}

# Forwarded DFI clocks
# Each leaves with its channel's DFI registers' mean clk_q arrival, which the DFI budgets count
# from.
foreach {port lanes} {clk_dfi_a {0 1} clk_dfi_b {2 3}} {
  set times {}
  dict for {name tree} $trees {
    foreach pin [dict get $tree pins] time [dict get $tree times] {
      if { [regexp {g_slice\\?\[([0-3])\\?\][./]u_dfi_pipe} $pin -> lane] && $lane in $lanes } {
        lappend times $time
      }
    }
  }
  set gate [[[$block findBTerm $port] getNet] getFirstOutput]
  if { [llength $times] == 0 || $gate == "NULL" } {
    utl::error FLW 997 "Clock balance: no DFI registers or no driver for $port."
  }
  # The chain drives the port's wire, so its stages are slower than a tree's: a cautious first
  # step, then one correction
  set head [$gate getInst]
  set total 0
  foreach scale {1.4 1.0} {
    set error [expr { [mean $times] - [slow_arrival $port] }]
    set stages [expr { int(floor($error / ($scale * $stage_ps) + 0.5)) }]
    if { $stages >= 1 } {
      insert_chain $head $stages
      estimate_parasitics -placement
      incr total $stages
    }
  }
  puts [format "Clock balance: %s leaves at %.1f ps at SS, its DFI registers' mean %.1f ps (%d stages)" \
    $port [slow_arrival $port] [mean $times] $total]
}

# Domains against the lanes' windows
foreach domain {clk_phy clk_h clk_q} {
  set times {}
  dict for {name tree} $trees {
    if { [dict get $tree domain] eq $domain } {
      lappend times {*}[dict get $tree times]
    }
  }
  puts [format "Clock balance: %s top registers %.1f to %.1f ps at SS, mean %.1f, target %.1f" $domain \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
    [dict get $targets $domain]]
}
