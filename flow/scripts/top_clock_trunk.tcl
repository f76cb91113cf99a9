# Top clock trunk, placed by hand ahead of the tree builder
source $::env(PROJECT_DIR)/flow/scripts/pre_cts.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc find_one { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [plain_name $inst]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 981 "Clock trunk: $pattern matches [llength $found] instances."
  }
  return [lindex $found 0]
}

proc iterm_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [um $x] [um $y]]
}

# Centre the cell on the point, in microns
proc place_at { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr { round($x * $dbu - [$master getWidth] / 2.0) }] \
    [expr { round($y * $dbu - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
}

proc clock_gate_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Macro keep-outs with their halos and one micron more
set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow_x [um [expr { $halo == "NULL" ? 0 : [$halo xMin] }]]
  set grow_y [um [expr { $halo == "NULL" ? 0 : [$halo yMin] }]]
  lappend keepouts [list [expr { [um [$box xMin]] - $grow_x - 1.0 }] \
    [expr { [um [$box yMin]] - $grow_y - 1.0 }] [expr { [um [$box xMax]] + $grow_x + 1.0 }] \
    [expr { [um [$box yMax]] + $grow_y + 1.0 }]]
}

proc blocked { x y } {
  foreach box $::trunk_keepouts {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}
set ::trunk_keepouts $keepouts

# Lanes, their clock pins and the taps above them
set taps {}
set lane_top 0.0
set lane_halo 0.0
for { set index 0 } { $index < 4 } { incr index } {
  set lane [$block findInst u_lane$index]
  if { $lane == "NULL" } {
    utl::error FLW 982 "Clock trunk: no instance u_lane$index."
  }
  set sum 0.0
  foreach pin {clk_phy clk_h clk_q} {
    set sum [expr { $sum + [lindex [iterm_point [$lane findITerm $pin]] 0] }]
  }
  lappend taps [expr { $sum / 3.0 }]
  set lane_top [expr { max($lane_top, [um [[$lane getBBox] yMax]]) }]
  set halo [$lane getHalo]
  if { $halo != "NULL" } {
    set lane_halo [expr { max($lane_halo, [um [$halo yMax]]) }]
  }
}
set lane_west [um [[[$block findInst u_lane0] getBBox] xMin]]
set tap_y [expr { $lane_top + $lane_halo + 1.0 }]

# The trunk runs above every macro that stands in the lane row
set trunk_y $tap_y
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  if { $x0 >= $lane_west - 2.0 && $y0 < $lane_top } {
    set trunk_y [expr { max($trunk_y, $y1 + 1.0) }]
  }
}
set pitch [expr { ([lindex $taps 3] - [lindex $taps 0]) / 3.0 }]

# Root mux and divider clear at the clk_phy port
set port [$block findBTerm clk_phy]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root_x [um [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]]
set root_x [expr { max($root_x, [um [$core xMin]] + 2.0) }]
set root_y [expr { [um [$core yMin]] + 1.0 }]
set root_mux [find_one {^u_clock_reset[./]u_root_mux[./]u_mux$}]
$root_mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
place_at $root_mux $root_x $root_y
place_at [find_one {^u_clock_reset[./]u_root_mux[./]u_select_inv$}] [expr { $root_x + 2.0 }] $root_y
set reset_clear {}
foreach inst [$block getInsts] {
  if { [regexp {^u_clock_reset[./]u_rst_clear[./]} [plain_name $inst]] } {
    lappend reset_clear $inst
  }
}
set root_net [clock_gate_output $root_mux]

# Divider sets and the instances of each
set groups {}
for { set index 0 } { $index < 4 } { incr index } {
  dict set groups $index [format {^u_clock_reset[./]g_lane\[%d\][./]u_set[./]} $index]
}
dict set groups shared {^u_clock_reset[./]u_shared_set[./]}
set members {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  dict for {group pattern} $groups {
    if { [regexp $pattern $name] } {
      dict lappend members $group $inst
    }
  }
}
dict for {group pattern} $groups {
  if { ![dict exists $members $group] } {
    utl::error FLW 983 "Clock trunk: no instance matches $pattern."
  }
}

# Shared tap at the centre of the shared domains' registers, kept in the west region
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [dict get $members shared] {
  if { ![is_clock_gate $inst] } {
    continue
  }
  set net [clock_gate_output $inst]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [loads $net] {
    lassign [iterm_point $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 984 "Clock trunk: the shared divider set drives no register."
}
set west_limit [expr { $lane_west - 6.0 }]
set shared_x [expr { min(max($sum_x / $count, [um [$core xMin]] + 3.0), $west_limit) }]
set shared_y [expr { min(max($sum_y / $count, [um [$core yMin]] + 3.0), [um [$core yMax]] - 3.0) }]
while { [blocked $shared_x $shared_y] && $shared_x > [um [$core xMin]] + 3.0 } {
  set shared_x [expr { $shared_x - 1.0 }]
}

# Trunk nodes
# The path from the first buffer to the middle of the lane row goes up, then east, in segments
# of about 100 um. Any node that lands on a macro slides along the path to the nearest free row.
set root_buffer_y [expr { $root_y + 2.0 }]
set rise [expr { $trunk_y - $root_buffer_y }]
set middle_x [expr { ([lindex $taps 1] + [lindex $taps 2]) / 2.0 }]
set run [expr { $rise + $middle_x - $root_x }]
set stages [expr { max(1, round($run / 100.0)) }]

proc trunk_point { distance rise root_x root_y } {
  if { $distance <= $rise } {
    return [list $root_x [expr { $root_y + $distance }]]
  }
  return [list [expr { $root_x + $distance - $rise }] [expr { $root_y + $rise }]]
}

set nodes {}
# SLVT: in LVT the trunk alone took 365 ps to the gates at SS, against 320 to the lane pins
set strong BUFx16f_ASAP7_75t_SL
set normal BUFx12f_ASAP7_75t_SL
lappend nodes [list clk_trunk_root $strong $root_x $root_buffer_y [$root_net getName]]
set previous clk_trunk_root
set segments {}
for { set stage 1 } { $stage <= $stages } { incr stage } {
  set distance [expr { $run * $stage / $stages }]
  if { $stage < $stages } {
    for { set slide 0 } { $slide < 120 } { incr slide } {
      set offset [expr { ($slide % 2 ? 1 : -1) * (($slide + 1) / 2) }]
      lassign [trunk_point [expr { $distance + $offset }] $rise $root_x $root_buffer_y] x y
      if { ![blocked $x $y] } {
        break
      }
    }
    set name clk_trunk_r$stage
    set master $normal
  } else {
    lassign [trunk_point $distance $rise $root_x $root_buffer_y] x y
    set name clk_trunk_middle
    set master $strong
  }
  lappend nodes [list $name $master $x $y $previous]
  lappend segments $master
  set previous $name
}
foreach {side first second} {0 0 1 1 2 3} {
  set x [expr { ([lindex $taps $first] + [lindex $taps $second]) / 2.0 }]
  lappend nodes [list clk_trunk_branch$side $normal $x $trunk_y clk_trunk_middle]
  lappend nodes [list clk_trunk_tap$first $normal [lindex $taps $first] $tap_y clk_trunk_branch$side]
  lappend nodes [list clk_trunk_tap$second $normal [lindex $taps $second] $tap_y clk_trunk_branch$side]
}
lappend segments $normal $normal

# Shared branch
# Its buffers repeat the masters of a lane's path after the first buffer, and its wire matches
# that path's length, so the shared tap tracks the lanes at both corners. The buffers alternate
# between the foot and the head of the free band west of the west region's macros, with a height
# chosen for the length.
set band_west [expr { [um [$core xMin]] + 1.5 }]
set band_east $west_limit
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  if { $x1 < $lane_west && $x0 > $band_west } {
    set band_east [expr { min($band_east, $x0 - 0.5) }]
  }
}
set band_south [expr { [um [$core yMin]] + 1.5 }]
set band_north [expr { [um [$core yMax]] - 1.5 }]
set lane_path [expr { $run + 1.5 * $pitch + $trunk_y - $tap_y }]
set shared_count [llength $segments]

proc shared_points { height length_count source target band } {
  lassign $source x0 y0
  lassign $target x1 y1
  lassign $band west east south north
  set points {}
  set last_x [expr { min(max($x1, $west), $east) }]
  for { set index 1 } { $index < $length_count } { incr index } {
    set x [expr { $x0 + ($last_x - $x0) * $index / double($length_count) }]
    set y [expr { $index % 2 ? min($south + $height, $north) : $south }]
    lappend points [list $x $y]
  }
  lappend points [list $x1 $y1]
  return $points
}

proc path_length { source points } {
  set length 0.0
  lassign $source x y
  foreach point $points {
    lassign $point next_x next_y
    set length [expr { $length + abs($next_x - $x) + abs($next_y - $y) }]
    set x $next_x
    set y $next_y
  }
  return $length
}

proc fold_shared { length } {
  global trunk_shared
  set low 0.0
  set high [expr { [lindex $trunk_shared(band) 3] - [lindex $trunk_shared(band) 2] }]
  set source $trunk_shared(source)
  set points [shared_points $high $trunk_shared(count) $source $trunk_shared(target) \
    $trunk_shared(band)]
  if { [path_length $source $points] < $length } {
    utl::error FLW 985 "Clock trunk: the west region holds no shared branch of [format %.0f $length] um."
  }
  for { set step 0 } { $step < 40 } { incr step } {
    set height [expr { ($low + $high) / 2.0 }]
    set points [shared_points $height $trunk_shared(count) $source $trunk_shared(target) \
      $trunk_shared(band)]
    if { [path_length $source $points] < $length } {
      set low $height
    } else {
      set high $height
    }
  }
  return $points
}

global trunk_shared
set trunk_shared(source) [list $root_x $root_buffer_y]
set trunk_shared(target) [list $shared_x $shared_y]
set trunk_shared(band) [list $band_west $band_east $band_south $band_north]
set trunk_shared(count) $shared_count
set shared_length $lane_path
set stage 0
set previous clk_trunk_root
foreach point [fold_shared $shared_length] master $segments {
  incr stage
  set name [expr { $stage == $shared_count ? "clk_trunk_tap_shared" : "clk_trunk_shared$stage" }]
  lappend nodes [list $name $master {*}$point $previous]
  set previous $name
}

# Buffers and nets
# Each buffer drives a net of its own name. The first buffer takes the root net's sinks that
# belong to a divider set, and each set moves to the net of its tap.
set buffers {}
foreach node $nodes {
  lassign $node name master_name x y input
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 986 "Clock trunk: no master $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  dict set buffers $name $inst
}
foreach node $nodes {
  lassign $node name master_name x y input
  [[dict get $buffers $name] findITerm A] connect [$block findNet $input]
}

foreach group {0 1 2 3 shared} {
  set tap_net [$block findNet [expr { $group eq "shared" ? "clk_trunk_tap_shared" : "clk_trunk_tap$group" }]]
  set tap_inst [dict get $buffers [$tap_net getName]]
  lassign [iterm_point [$tap_inst findITerm A]] x y
  set column 0
  foreach inst [dict get $members $group] {
    place_at $inst [expr { $x + 1.0 + 1.5 * ($column % 6) }] [expr { $y + 0.27 * ($column / 6) }]
    incr column
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] == $root_net } {
        $iterm disconnect
        $iterm connect $tap_net
      }
    }
  }
}

# Divider-set registers on a branch of their own
# The counters, enables and clear pipelines would otherwise sit on the taps, some 200 ps before
# the lanes' clk_phy registers. Each set's registers hang on a buffer of their own, which gets
# the same delay chain in every set after the tree (top_clock_balance.tcl). The clk_rst_n
# synchroniser joins the shared set's branch.
set ::trunk_register_branches {}
set register_master [$db findMaster BUFx4f_ASAP7_75t_SL]
foreach group {0 1 2 3 shared} {
  set tap_name [expr { $group eq "shared" ? "clk_trunk_tap_shared" : "clk_trunk_tap$group" }]
  set tap_net [$block findNet $tap_name]
  lassign [iterm_point [[dict get $buffers $tap_name] findITerm A]] x y
  set branch_buffer [odb::dbInst_create $block $register_master ${tap_name}_regs_buf]
  place_at $branch_buffer [expr { $x - 2.0 }] $y
  set branch_net [odb::dbNet_create $block ${tap_name}_regs]
  $branch_net setSigType CLOCK
  [$branch_buffer findITerm A] connect $tap_net
  [$branch_buffer findITerm Y] connect $branch_net
  set registers [dict get $members $group]
  if { $group eq "shared" } {
    foreach inst $reset_clear {
      place_at $inst [expr { $x - 3.0 }] [expr { $y + 1.0 }]
    }
    lappend registers {*}$reset_clear
  }
  set moved 0
  foreach inst $registers {
    if { [is_clock_gate $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && ([$iterm getNet] == $tap_net || [$iterm getNet] == $root_net) } {
        $iterm disconnect
        $iterm connect $branch_net
        incr moved
      }
    }
  }
  if { $moved == 0 } {
    utl::error FLW 994 "Clock trunk: no divider-set register on $tap_name."
  }
  lappend ::trunk_register_branches ${tap_name}_regs_buf
}

# Synthesis clock gates on an early branch
# A synthesis clock gate on a divider gate's net would be balanced by the tree builder against
# the registers there, and its own registers would then come about 180 ps later. Every divider
# gate and the APB mux drive such gates through a buffer of their own instead, and the gates
# are sized up from the one-drive cell that synthesis gives them.
set fast_gate [$db findMaster ICGx4_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set apb_mux [find_one {^u_clock_reset[./]u_apb_mux[./]u_mux$}]
set drivers [list $apb_mux]
dict for {group instances} $members {
  foreach inst $instances {
    if { [is_clock_gate $inst] } {
      $inst swapMaster $fast_gate
      lappend drivers $inst
    }
  }
}
set ::trunk_gate_branches {}
set ::trunk_gate_buffers {}
foreach driver $drivers {
  set net [clock_gate_output $driver]
  if { $net == "NULL" } {
    continue
  }
  set gates {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if { [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend gates $iterm
    }
  }
  if { [llength $gates] == 0 } {
    continue
  }
  set base [$net getName]
  set branch_buffer [odb::dbInst_create $block $branch_master ${base}_gates_buf]
  lassign [$driver getLocation] x y
  $branch_buffer setLocation [expr { $x + round(2.5 * $dbu) }] $y
  $branch_buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${base}_gates]
  $branch_net setSigType CLOCK
  [$branch_buffer findITerm Y] connect $branch_net
  # Its input joins the driver after the tree, since the tree builder would take it into the
  # driver's register tree
  lappend ::trunk_gate_buffers [list [$branch_buffer getName] $base]
  foreach iterm $gates {
    set inst [$iterm getInst]
    $iterm disconnect
    $inst swapMaster $fast_gate
    [$inst findITerm CLK] connect $branch_net
  }
  lappend ::trunk_gate_branches $branch_net
}

# Scan clock for the APB registers from the trunk
# In test mode the APB mux passes scan_clk straight from its port, some 250 ps before the core
# registers see it through the trunk and the trees, and shift paths between the two then miss
# hold. Its test input takes the trunk's first buffer instead, which carries scan_clk in test
# mode, through a buffer that gets a delay chain after the tree. The mux's function is
# unchanged: in test mode the root mux also passes scan_clk. The mux gets the root mux's cell.
$apb_mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
set scan_buffer [odb::dbInst_create $block $register_master clk_trunk_scan_pclk_buf]
place_at $scan_buffer [expr { $root_x + 2.0 }] [expr { $root_buffer_y + 1.0 }]
set scan_net [odb::dbNet_create $block clk_trunk_scan_pclk]
$scan_net setSigType CLOCK
[$scan_buffer findITerm A] connect [$block findNet clk_trunk_root]
[$scan_buffer findITerm Y] connect $scan_net
set scan_input [$apb_mux findITerm A1]
$scan_input disconnect
$scan_input connect $scan_net

# Legalise, then mark the trunk and the sets firm so that later legalisation leaves them
proc legalise { } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if { [info exists ::env(DETAIL_PLACEMENT_ARGS)] } {
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  } else {
    detailed_placement
  }
}
legalise

# Tap latency
# Late arrival of the rising clk_phy edge at the divider set's clock gates, per corner of the
# session. clk_phy is a master clock, so a session with both corners reads each corner's own
# latency; the tree stage runs with the slow corner alone (flow.mk, top-cts).
proc tap_latencies { } {
  global trunk_gates
  sta::worst_slack_cmd max
  set result {}
  foreach corner $::env(CORNERS) {
    foreach group {0 1 2 3 shared} {
      set times {}
      foreach pin $trunk_gates($group) {
        set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
        if { ![dict exists $edges [list clk_phy $corner rise]] } {
          utl::error FLW 987 "Clock trunk: no clk_phy arrival at [get_full_name $pin] ($corner)."
        }
        lappend times [dict get $edges [list clk_phy $corner rise]]
      }
      dict set result $corner $group [expr { 1e12 * [tcl::mathop::+ {*}$times] / [llength $times] }]
    }
  }
  return $result
}

global trunk_gates
foreach group {0 1 2 3 shared} {
  set trunk_gates($group) {}
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
  -filter "lib_pin_name == CLK"] {
  set name [string map {\\ {}} [get_full_name $pin]]
  dict for {group pattern} $groups {
    if { [regexp $pattern $name] } {
      lappend trunk_gates($group) $pin
    }
  }
}

proc report_taps { latencies heading } {
  puts "Clock trunk: $heading"
  foreach corner $::env(CORNERS) {
    set values [dict values [dict get $latencies $corner]]
    set line [format "  %-5s" $corner]
    foreach group {0 1 2 3 shared} {
      append line [format " %s %.1f" [expr { $group eq "shared" ? "shared" : "lane$group" }] \
        [dict get $latencies $corner $group]]
    }
    append line [format "  spread %.1f ps" \
      [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]
    puts $line
  }
}

proc shared_error { latencies } {
  set total 0.0
  set corners $::env(CORNERS)
  foreach corner $corners {
    set lanes 0.0
    foreach group {0 1 2 3} {
      set lanes [expr { $lanes + [dict get $latencies $corner $group] / 4.0 }]
    }
    set total [expr { $total + ($lanes - [dict get $latencies $corner shared]) / double([llength $corners]) }]
  }
  return $total
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [tap_latencies]
report_taps $latencies "taps as built"

# Shared branch trim
# The branch is lengthened or shortened until its tap sits on the lanes' mean, halfway between
# the corners' differences where the session holds two. The first step assumes 0.35 ps/um, later ones use the slope seen.
set slope 0.35
set error [shared_error $latencies]
for { set round 1 } { $round <= 6 && abs($error) > 1.0 } { incr round } {
  set change [expr { $error / $slope }]
  set shared_length [expr { $shared_length + $change }]
  set stage 0
  foreach point [fold_shared $shared_length] {
    incr stage
    set name [expr { $stage == $shared_count ? "clk_trunk_tap_shared" : "clk_trunk_shared$stage" }]
    if { $stage < $shared_count } {
      place_at [dict get $buffers $name] {*}$point
    }
  }
  estimate_parasitics -placement
  set latencies [tap_latencies]
  set new_error [shared_error $latencies]
  if { abs($change) > 0.5 && abs($error - $new_error) > 0.05 } {
    set slope [expr { max(0.05, ($error - $new_error) / $change) }]
  }
  set error $new_error
  puts [format "Clock trunk: trim %d, shared branch %.1f um, shared tap off the lanes by %.1f ps" \
    $round $shared_length $error]
}
legalise
foreach inst [concat [dict values $buffers] [concat {*}[dict values $members]] $reset_clear] {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
set latencies [tap_latencies]
report_taps $latencies "taps after legalisation"
unset_propagated_clock [all_clocks]
set ::trunk_buffers [dict keys $buffers]

# Large register trees in parts
# The tree builder gave the shared clk_q gate's 869 registers one tree 110 ps deep from its first
# leaf to its last, with its mean 50 ps after the lanes' clk_q registers, and no chain makes a
# tree earlier. A divider gate with more than 400 registers drives them through parts of at most
# 250, split by position, each on a buffer beside the gate and given a tree of its own. The
# registers are halved, across x or y, until each part has at most 250 registers within a box of
# 120 um half-perimeter (or 16 registers at most). A part of 217 registers that ran from the
# capture-log reader at the south edge to the north strip (248 um) put the reader's clk_q
# registers 200 ps after the shared tree's first ones. Parts cut in vertical
# slices alone each spanned the die's height (the shared clk_q gate's
# easternmost slice had its tree's root at the south edge and its leaves in the north strip, 200
# ps from part buffer to register at SS; tree-stage trial on the slow corner alone,
# runs/top-final-6.rst).
proc half_perimeter { registers } {
  set xs [lmap entry $registers { lindex $entry 0 }]
  set ys [lmap entry $registers { lindex $entry 1 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}
proc bisect_parts { registers limit span } {
  set count [llength $registers]
  if { $count <= $limit && ($count <= 16 || [half_perimeter $registers] <= $span) } {
    return [list $registers]
  }
  # The cut, across x or across y, between a fifth and four fifths of the registers, whose
  # larger half has the smaller box: cut across the longer side at the median, the shared clk_q
  # gate's eastern part kept 129 registers at the south edge and 94 in the north strip
  set best {}
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $registers]
    for { set step 4 } { $step <= 16 } { incr step } {
      set cut [expr { $count * $step / 20 }]
      set low [lrange $sorted 0 [expr { $cut - 1 }]]
      set high [lrange $sorted $cut end]
      set cost [expr { max([half_perimeter $low], [half_perimeter $high]) }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $low $high]
      }
    }
  }
  lassign $best cost low high
  return [concat [bisect_parts $low $limit $span] [bisect_parts $high $limit $span]]
}
set ::trunk_parts {}
set part_master [$db findMaster BUFx12f_ASAP7_75t_SL]
dict for {group instances} $members {
  foreach gate $instances {
    if { ![is_clock_gate $gate] } {
      continue
    }
    set net [clock_gate_output $gate]
    if { $net == "NULL" } {
      continue
    }
    set registers {}
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isBlock] && ![string match *_gates_buf [$inst getName]] } {
        lassign [iterm_point $iterm] x y
        lappend registers [list $x $y $iterm]
      }
    }
    if { [llength $registers] <= 400 } {
      continue
    }
    set parts [bisect_parts $registers 250 120]
    set count [llength $parts]
    set base [$net getName]
    lassign [$gate getLocation] gate_x gate_y
    for { set part 0 } { $part < $count } { incr part } {
      set part_buffer [odb::dbInst_create $block $part_master ${base}_part$part]
      $part_buffer setLocation [expr { $gate_x + round((4.0 + 1.5 * $part) * $dbu) }] $gate_y
      $part_buffer setPlacementStatus PLACED
      set part_net [odb::dbNet_create $block ${base}_part$part]
      $part_net setSigType CLOCK
      [$part_buffer findITerm A] connect $net
      [$part_buffer findITerm Y] connect $part_net
      foreach entry [lindex $parts $part] {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $part_net
      }
      lappend ::trunk_parts $part_net
    }
  }
}

# Nets for the tree builder
# Every clock gate output below the taps and the APB clock get a tree when they have more than
# four sinks. A gate further down gets its own tree only if its net is listed, so the walk goes
# through every gate.
set roots {}
dict for {group instances} $members {
  foreach inst $instances {
    if { [is_clock_gate $inst] && [clock_gate_output $inst] != "NULL" } {
      lappend roots [clock_gate_output $inst]
    }
  }
}
lappend roots [clock_gate_output $apb_mux] {*}$::trunk_gate_branches {*}$::trunk_parts

set tree_nets {}
set ::trunk_detached {}
while { [llength $roots] > 0 } {
  set net [lindex $roots 0]
  set roots [lrange $roots 1 end]
  set sinks [loads $net]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
      set output [clock_gate_output $inst]
      if { $output != "NULL" } {
        lappend roots $output
      }
    }
  }
  # A gate branch gets no tree: its buffer drives the gates, and repeaters the far ones, after the
  # tree (top_post_cts.tcl). With a tree of two levels on each branch, the training lanes'
  # synthesis gates' registers came 20 to 44 ps after their target at SS, and the capture-log
  # reader's, 210 um from the shared gate, 56 ps after it (tree-stage trials on the slow corner
  # alone, runs/top-final-6.rst).
  if { [lsearch -exact $::trunk_gate_branches $net] >= 0 } {
    continue
  }
  if { [llength $sinks] <= 4 } {
    continue
  }
  lappend tree_nets [$net getName]

  # Lane and SRAM clock pins leave the net until the tree is built
  # The tree builder would put them on a macro tree of their own and clock them apart from the
  # registers. The lanes go back on the gate output, the SRAMs on a leaf of the register tree.
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend ::trunk_detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Clock trunk: [llength $::trunk_buffers] trunk buffers, [llength $tree_nets] nets for the\
  tree builder, [llength $::trunk_detached] macro clock pins held back"

# The tree builder splits the list at spaces and looks each name up as written
set cts_args [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "]]
append_env_var cts_args CTS_BUF_DISTANCE -distance_between_buffers 1
append_env_var cts_args CTS_CLUSTER_SIZE -sink_clustering_size 1
append_env_var cts_args CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter 1
append_env_var cts_args CTS_BUF_LIST -buf_list 1
set ::env(CTS_ARGS) $cts_args
