# Register trees trimmed on extracted arrivals, the top ECO stage's trim pass
# Sourced by top_eco_repair.tcl in a session with the slow corner alone, the functional SDC and
# the routed top's SPEF. The clock step aims each register tree at the lane registers' mean for
# its domain (the lane pins' arrival plus TOP_LANE_TREE_PS), but it measures in the tree stage's
# session, which holds both corners: there a divided clock's arrival at SS reads about 38 ps
# early (clk_h 501.4 against 540.0 ps, clk_q 559.9 against 597.3 ps on the same 4_cts.odb with
# the slow corner alone; the lane pins and the undivided clocks read the same in both), and
# routing moves the trees again. Here each tree's mean arrival at SS on the extracted parasitics
# is set against the same target, and the delay stages that the clock step put at the tree's
# head are taken out where the tree is late, or more added where it is early.
# Sets ::trim_cells to the cells whose nets change.
# trim_arrival and trim_tree_head repeat slow_arrival and tree_head of the clock step
# (top_clock_balance.tcl), which runs when sourced and is hashed by every stage of the top; they
# are to be shared when the top is next built from its floorplan.

set ::trim_cells {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_ps $::env(ECO_TRIM_STAGE_PS)
set most $::env(ECO_TRIM_MOST)

# Arrival at SS of a clock pin (a name or an OpenSTA pin), the latest rising edge at the slow
# corner
proc trim_arrival { pin } {
  if { [catch { get_full_name $pin }] } {
    set name $pin
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      utl::error FLW 985 "Top ECO trim: no pin $name."
    }
  }
  sta::worst_slack_cmd max
  set times {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if { [lindex $key 1] eq "slow" && [lindex $key 2] eq "rise" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    utl::error FLW 984 "Top ECO trim: no clock reaches [get_full_name $pin] at SS."
  }
  return [expr { 1e12 * [tcl::mathfunc::max {*}$times] }]
}

# The head of a register's tree as the clock step names it: the first gate, mux or branch
# buffer above the register
proc trim_tree_head { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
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

proc trim_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc trim_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The delay stages below a head, in the order the clock passes them: each drives the next
# alone, and the last drives the tree
proc trim_chain { head } {
  regsub -all {\\?/} [$head getName] _ base
  set stages {}
  set net [[trim_output $head] getNet]
  while { $net ne "NULL" } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set name [$inst getName]
    if { [string first ${base}_delay $name] != 0
         || ![string is digit -strict [string range $name [string length ${base}_delay] end]] } {
      break
    }
    lappend stages $inst
    set net [[trim_output $inst] getNet]
  }
  return $stages
}

# Targets
set targets {}
foreach {domain offset} $::env(TOP_LANE_TREE_PS) {
  set pins {}
  for { set lane 0 } { $lane < 4 } { incr lane } {
    lappend pins [trim_arrival u_lane$lane/$domain]
  }
  dict set targets $domain [expr { [trim_mean $pins] + $offset }]
  puts [format "Top ECO trim: %s lane pins %.1f ps, target %.1f ps at SS, extracted" $domain \
    [trim_mean $pins] [dict get $targets $domain]]
}

# A chain of count stages fed from net, placed in a row from (x, y) towards side (1 east, -1
# west); returns the net that the last stage drives
proc trim_stages { net base count x side y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for { set k 1 } { $k <= $count } { incr k } {
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_TRIM_STAGE_CELL)] \
      ${base}_trim$k]
    $stage setLocation [expr { $x + $side * round((1.0 + 0.6 * $k) * $dbu) }] $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block ${base}_trim$k]
    $net setSigType CLOCK
    [$stage findITerm Y] connect $net
    lappend ::trim_cells [$stage getName]
  }
  return $net
}

# Stage insertion and removal
# A chain of stages put between a driver's output and everything it drove
proc trim_insert_after { inst count } {
  regsub -all {\\?/} [$inst getName] _ base
  set net [[trim_output $inst] getNet]
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  lassign [$inst getLocation] x y
  set input [trim_stages $net $base $count $x 1 $y]
  foreach load $loads {
    $load disconnect
    $load connect $input
    lappend ::trim_cells [[$load getInst] getName]
  }
  lappend ::trim_cells [$inst getName]
}

# A chain of stages put ahead of a buffer's or a gate's clock input, so that the head itself still
# drives its tree. Stages put after the head left the last one, the weak stage cell, driving the
# tree's root wire: on top-final-8, shared_clk_h_tree_buf_trim2 (BUFx4f) drove 29 fF, and the
# pattern SRAM's clock on that tree came so late at FF that 44 of its data inputs missed hold by
# up to 11.1 ps at sign-off, where the pass's estimate of the new net had shown none. A head
# with another input (the APB clock mux) keeps the chain after it.
proc trim_insert_before { inst count } {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    set input [$inst findITerm CLK]
  } elseif { [string match BUF* $master] } {
    set input [$inst findITerm A]
  } else {
    trim_insert_after $inst $count
    return
  }
  regsub -all {\\?/} [$inst getName] _ base
  lassign [$inst getLocation] x y
  set net [trim_stages [$input getNet] $base $count $x -1 $y]
  $input disconnect
  $input connect $net
  lappend ::trim_cells [$inst getName]
}

# The first stages of a chain taken out; the last one, which drives the tree, stays
proc trim_remove { driver chain count } {
  set take [expr { min($count, max(0, [llength $chain] - 1)) }]
  set input [[trim_output $driver] getNet]
  for { set k 0 } { $k < $take } { incr k } {
    set stage [lindex $chain $k]
    set output [[trim_output $stage] getNet]
    set loads [lmap iterm [$output getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    [$stage findITerm A] disconnect
    foreach load $loads {
      $load disconnect
      $load connect $input
      lappend ::trim_cells [[$load getInst] getName]
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
  }
  if { $take > 0 } {
    lappend ::trim_cells [$driver getName]
  }
  return $take
}

# Taps
# The tap latency is the mean clk_phy arrival at the clock pins of a divider set's gates, as the
# trunk report takes it. The clock step matches the taps on the placement estimate; once routed,
# the lanes' path along the north strip is slower than that estimate and the shared branch in the
# west region faster. On top-final-7's routed top, at SS, the shared tap came at 264.8 ps against
# the lane taps' 322.3 to 328.9, and the shared clk_q gate's 865 registers at 565.5 ps against
# their target of 570.2, with no delay stage at their tree's head. Stages ahead of the shared
# tap would leave that tree some 60 ps late, so the taps are reported, and left; what hangs on a
# tap with no tree of its own, the divider set's registers, is trimmed below with the trees.
proc trim_tap { pattern } {
  set times {}
  set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == CLK"]
  foreach pin $gate_pins {
    if { [regexp "^u_clock_reset\[./\]$pattern\[./\]" [string map {\\ {}} [get_full_name $pin]]] } {
      lappend times [trim_arrival $pin]
    }
  }
  if { [llength $times] < 2 } {
    utl::error FLW 982 "Top ECO trim: the divider set $pattern has [llength $times] clock gates."
  }
  return [trim_mean $times]
}
set taps {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  lappend taps [format "lane%d %.1f" $lane [trim_tap "g_lane\\\[$lane\\\]\[./\]u_set"]]
}
lappend taps [format "shared %.1f" [trim_tap u_shared_set]]
puts "Top ECO trim: tap latency at SS, extracted (ps): [join $taps {, }]"

# Trees
# Each register's tree head and leaf net
set tree_domain {}
set tree_times {}
set leaf_times {}
set leaf_tree {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set domain [regsub {_l\d$} $clock {}]
  if { ![dict exists $targets $domain] } {
    continue
  }
  dict for {pin corners} $pins {
    if { ![dict exists $corners slow] } {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm eq "" || $iterm eq "NULL" } {
      continue
    }
    set head [trim_tree_head $iterm]
    if { $head eq "NULL" } {
      continue
    }
    set time [expr { 1e12 * [dict get $corners slow] }]
    dict set tree_domain $head $domain
    dict lappend tree_times $head $time
    dict lappend leaf_times [$iterm getNet] $time
    dict set leaf_tree [$iterm getNet] $head
  }
}
if { [dict size $tree_times] == 0 } {
  utl::error FLW 983 "Top ECO trim: no register tree found."
}

# The leaf buffer above a leaf net's chain of stages
proc trim_leaf_buffer { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  while { [regexp {_delay\d+$} [$inst getName]] } {
    set above [[$inst findITerm A] getNet]
    if { $above eq "NULL" || [$above getFirstOutput] eq "NULL" } {
      return NULL
    }
    set inst [[$above getFirstOutput] getInst]
  }
  return $inst
}

# Heads first: stages out of a late tree's head chain, or in at an early tree's head. What a
# late tree keeps of its error comes out of its leaves' chains, leaf by leaf.
set removed 0
set added 0
set head_taken {}
dict for {head times} $tree_times {
  set domain [dict get $tree_domain $head]
  set target [dict get $targets $domain]
  set error [expr { [trim_mean $times] - $target }]
  set wanted [expr { min(int(floor(abs($error) / $stage_ps + 0.5)), $most) }]
  set name [$head getName]
  dict set head_taken $head 0
  # A divider set's registers (its *_regs_buf branch, the clk_rst_n synchroniser with the
  # shared set's) are trimmed onto the lanes' clk_phy registers like a tree. With one chain
  # length in every set they followed their taps, and the shared set's came 55.6 ps early on
  # top-final-7 (451.1 against 506.7 ps): its scan link into lane 0's set missed hold, and its
  # clear pipeline set the clk_phy port skew. Their enables reach the set's gates a full
  # clk_phy period later, so a later launch only takes from that setup margin.
  if { $wanted == 0 } {
    set action kept
  } elseif { $error > 0 } {
    set chain [trim_chain $head]
    set take [trim_remove $head $chain $wanted]
    dict set head_taken $head $take
    incr removed $take
    set action "$take of [llength $chain] head stages out"
  } else {
    trim_insert_before $head $wanted
    incr added $wanted
    set action "$wanted head stages in"
  }
  puts [format "Top ECO trim: %-8s %5d registers, mean %6.1f ps, target %6.1f, %s  %s" $domain \
    [llength $times] [trim_mean $times] $target $action $name]
}
set leaf_removed 0
set leaves 0
dict for {net times} $leaf_times {
  set head [dict get $leaf_tree $net]
  set name [$head getName]
  if { [string match *_regs_buf $name] } {
    continue
  }
  set target [dict get $targets [dict get $tree_domain $head]]
  set error [expr { [trim_mean $times] - [dict get $head_taken $head] * $stage_ps - $target }]
  set wanted [expr { min(int(floor($error / $stage_ps + 0.5)), $most) }]
  if { $wanted < 1 } {
    continue
  }
  set buffer [trim_leaf_buffer $net]
  if { $buffer eq "NULL" || $buffer eq $head } {
    continue
  }
  set take [trim_remove $buffer [trim_chain $buffer] $wanted]
  if { $take > 0 } {
    incr leaf_removed $take
    incr leaves
  }
}
puts "Top ECO trim: $removed head stages taken out and $added put in on [dict size $tree_times] trees,\
 $leaf_removed leaf stages taken out on $leaves leaves"

# Forwarded DFI clocks
# Each leaves with its channel's DFI registers' mean clk_q arrival (the DFI budgets count from
# it), so its chain loses what its DFI registers' trees lost. The arrivals are read again: the
# trimmed stages lie below the divider gates, where the session follows the netlist.
set dfi_times {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if { [dict exists $corners slow]
         && [regexp {g_slice\\?\[([0-3])\\?\][./]u_dfi_pipe} [get_full_name $pin] -> lane] } {
      dict lappend dfi_times $lane [expr { 1e12 * [dict get $corners slow] }]
    }
  }
}
foreach {port lanes} {clk_dfi_a {0 1} clk_dfi_b {2 3}} {
  set times {}
  foreach lane $lanes {
    if { ![dict exists $dfi_times $lane] } {
      utl::error FLW 980 "Top ECO trim: no DFI register of lane $lane has a clock."
    }
    lappend times {*}[dict get $dfi_times $lane]
  }
  set port_pin [lindex [sta::find_port_pins_matching $port 0 0] 0]
  set error [expr { [trim_arrival $port_pin] - [trim_mean $times] }]
  # Whole stages only, rounded down: on top-final-8, clk_dfi_a 33.3 ps late lost three (39 ps at
  # SS), and with its chain routed again it left 17.2 ps early at SS and 31.8 ps at FF, against
  # a limit of 30
  set wanted [expr { min(int(floor($error / $stage_ps)), $most) }]
  set take 0
  if { $wanted >= 1 } {
    # The chain's head is the forwarded clock's output buffer, the last stage drives the port
    set head [trim_leaf_buffer [[[ord::get_db_block] findBTerm $port] getNet]]
    if { $head eq "NULL" } {
      utl::error FLW 979 "Top ECO trim: no chain found ahead of $port."
    }
    set take [trim_remove $head [trim_chain $head] $wanted]
  }
  puts [format "Top ECO trim: %s left at %.1f ps at SS, its DFI registers' mean %.1f ps, %d stages out" \
    $port [expr { [trim_mean $times] + $error }] [trim_mean $times] $take]
}
# A stage listed as a load of an earlier stage that went may have gone itself
set ::trim_cells [lmap name [lsort -unique $::trim_cells] {
  expr { [[ord::get_db_block] findInst $name] eq "NULL" ? [continue] : $name }
}]
