# Flat timing of lobsterpot_phy with its four lanes, func and shift at SS and FF
# Usage: make -f flow/flow.mk flat-timing [FLAT_LANE_NETLIST=v] [FLAT_LANE_SPEF=spef] [FLAT_TOP_NETLIST=v] [FLAT_TOP_SPEF=spef] NUM_CORES=2

# One sta session per mode and corner
# With both corners loaded, a generated clock's latency mixes them, so each corner runs in a
# session of its own and this one only collects the exit codes.
if { ![info exists ::env(FLAT_CORNER)] } {
  set status 0
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      if { [catch { exec sta -no_splash -threads $::env(NUM_CORES) -exit [info script] \
        >@ stdout 2>@ stderr }] } {
        puts "FAIL  $mode $corner  session ended with a miss or an error"
        set status 1
      }
    }
  }
  exit $status
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ::label "$mode $corner"
source [file join [file dirname [info script]] report_procs.tcl]

proc lane_cells { lane pattern } {
  set cells {}
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    if { [string match $lane/* [get_full_name $cell]] } {
      lappend cells $cell
    }
  }
  return $cells
}

# Libraries
# The lane's own timing views are left out, so that byte_lane links to its netlist. In shift
# mode the clock gates are read from copies in which a gate held open by SE still passes the
# rising edge (flow/scripts/shift_liberty.tcl).
source [file join [file dirname [info script]] .. flow scripts shift_liberty.tcl]
suppress_msg 1212
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if { [string match byte_lane_* [file tail $library]] } {
    continue
  }
  set file [readable $library]
  if { $mode eq "shift" && [catch { set file [shift_liberty_copy $library] } message] } {
    stop "cannot mend the clock gates of $library: $message"
  }
  if { [catch { read_liberty $file } message] } {
    stop "cannot read $library: $message"
  }
  if { $file ne $library } {
    file delete $file
  }
}

# Netlists
set lane_netlist [readable $::env(FLAT_LANE_NETLIST)]
set top_netlist [readable $::env(FLAT_TOP_NETLIST)]
if { [catch {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design lobsterpot_phy
} message] } {
  stop "cannot link lobsterpot_phy from $top_netlist and $lane_netlist: $message"
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if { [llength $instance] != 1 || [get_property $instance ref_name] ne "byte_lane" \
    || [llength [get_cells -quiet $lane/*]] == 0 } {
    stop "$lane is not a byte_lane netlist instance"
  }
}

# Parasitics
# The top's SPEF ends at the lane pins, and each lane copy gets the lane's own SPEF below them.
set top_spef [readable $::env(FLAT_TOP_SPEF)]
set lane_spef [readable $::env(FLAT_LANE_SPEF)]
if { [catch {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
} message] } {
  stop "cannot read the SPEF: $message"
}
set missing [missing_parasitics]
if { $missing > 0 } {
  stop "$missing drivers without parasitics after reading $top_spef and $lane_spef"
}

# Constraints
set sdc $::env(PROJECT_DIR)/constraints/lobsterpot_phy.$mode.sdc
set other FLAT_[string toupper $mode]_SDC
if { [info exists ::env($other)] && $::env($other) ne "" } {
  set sdc $::env($other)
}
set ::clock_tree_built 1
if { [catch { read_sdc [readable $sdc] } message] } {
  stop "cannot read $sdc: $message"
}
if { [llength [all_clocks]] == 0 } {
  stop "$sdc defines no clock"
}

# The lanes' own exceptions
# The top's SDC times the lanes through their views, so it leaves out the lane SDC's bounds on its
# capture FIFO (constraints/byte_lane.func.sdc, 'Capture FIFO'): they are set here again for the
# four lanes at once, as the lane's SDC states them.
set write_gray [get_cells -hierarchical *u_write_pointer/gray*]
set gray_stage1 [get_cells -hierarchical *u_write_gray_sync/stage1*]
set storage [get_cells -hierarchical *u_fifo/storage*]
set read_word [get_cells -hierarchical *u_fifo/rd_word*]
foreach {name cells} [list "Gray pointer" $write_gray "first synchroniser stage" $gray_stage1 \
  "FIFO storage" $storage "FIFO output register" $read_word] {
  if { [llength $cells] == 0 } {
    stop "no $name cell in the lanes"
  }
}
set_max_delay 250 -ignore_clock_latency -from $write_gray -to $gray_stage1
set_false_path -hold -from $write_gray -to $gray_stage1
set_max_delay 937.5 -ignore_clock_latency -from $storage -to $read_word
set_false_path -hold -from $storage -to $read_word
foreach clock [all_clocks] {
  if { ![$clock is_propagated] } {
    stop "clock [get_name $clock] is not propagated"
  }
}

# Capture FIFO exceptions of each lane
# The top's constraints see the lane as a timing view. Flat, the strobe-to-clk_phy crossings
# inside each lane need the exceptions that the lane's own constraints give them.
if { $mode eq "func" } {
  foreach lane $lanes {
    set write_gray [lane_cells $lane *u_write_pointer/gray*]
    set gray_stage1 [lane_cells $lane *u_write_gray_sync/stage1*]
    set storage [lane_cells $lane *u_fifo/storage*]
    set read_word [lane_cells $lane *u_fifo/rd_word*]
    foreach {name cells} [list "write pointer" $write_gray "first stage" $gray_stage1 \
      storage $storage "read word" $read_word] {
      if { [llength $cells] == 0 } {
        stop "no $name cells in $lane"
      }
    }
    # Gray pointer into the first synchroniser stage
    set_max_delay 250 -ignore_clock_latency -from $write_gray -to $gray_stage1
    # Synchroniser input: the first stage may go metastable, so no hold check.
    set_false_path -hold -from $write_gray -to $gray_stage1
    # Storage through the read mux into the output register
    set_max_delay 937.5 -ignore_clock_latency -from $storage -to $read_word
    # Held from its write until its read, so no hold check
    set_false_path -hold -from $storage -to $read_word
  }
}
puts "info  $::label  lobsterpot_phy from $top_netlist and $lane_netlist, $top_spef and $lane_spef, $sdc"

# Setup and hold
set endpoints [sta::endpoint_count]
if { $endpoints == 0 } {
  stop "no timing endpoint"
}
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_worst [worst_slack -min]
set hold_failing [sta::endpoint_violation_count min]
foreach value [list $setup_worst $setup_total $hold_worst] {
  if { ![string is double -strict $value] } {
    stop "unreadable slack $value"
  }
}
verdict [expr { $setup_worst >= 0 }] [format "setup WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
  $setup_worst $setup_total $setup_failing $endpoints]
verdict [expr { $hold_worst >= 0 }] [format "hold worst %.1f ps, %d of %d endpoints failing" \
  $hold_worst $hold_failing $endpoints]
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if { $path ne "" } {
    puts [format "info  %s  worst %s path %s to %s" $::label $kind \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $delay -format full_clock_expanded -digits 1 \
      -to [get_property $path endpoint]
  }
}
# Registers that no clock reaches are not timed, nor are those whose clock pin takes no rising
# edge, as behind a clock gate that OpenSTA reads as passing falling edges alone
set unclocked 0
set no_rise 0
foreach pin [sta::all_registers -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    incr unclocked
  } elseif { [get_property $pin arrival_max_rise] eq "-INF" } {
    incr no_rise
  }
}
puts [format "info  %s  %d register clock pins without a clock" $::label $unclocked]
verdict [expr { $no_rise == 0 }] "$no_rise register clock pins with a clock take no rising edge"

if { $mode ne "func" } {
  exit $::failed
}

# Register arrivals
# Each register's clock arrival is taken midway between its early and late latency, as sign-off
# counts it. Clock gates and SRAMs are no sinks. A domain joins the shared clock and its four
# lane copies, clk_h with clk_h_l0 to clk_h_l3.
source /opt/signoff/sdc.tcl
set sinks [::clock_arrival::latencies {fakeram_256x128}]
set arrival {}
set domains {}
set lane_domains {}
dict for {clock pins} $sinks {
  regsub {_l\d+$} $clock {} domain
  dict for {pin corners} $pins {
    set register [get_full_name [$pin instance]]
    set time [lindex [dict values $corners] 0]
    dict set arrival $register $clock $time
    dict lappend domains $domain $time
    if { [regexp {^u_lane\d/} $register] } {
      dict lappend lane_domains $domain $time
    }
  }
}

# Insertion to the lane registers, and skew over all registers of a domain
set insertion_limits {clk_phy 595 clk_h 714 clk_q 714}
foreach domain {clk_phy clk_h clk_q rdqs_div0 rdqs_div1 rdqs_div2 rdqs_div3} {
  if { ![dict exists $lane_domains $domain] } {
    verdict 0 "$domain reaches no lane register"
    continue
  }
  if { [dict exists $insertion_limits $domain] } {
    set times [dict get $lane_domains $domain]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set limit [dict get $insertion_limits $domain]
    verdict [expr { [ps $late] <= $limit }] \
      "$domain insertion to lane registers [ps $early] to [ps $late] ps over [llength $times] registers, limit $limit ps"
  }
  set times [dict get $domains $domain]
  set skew [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
  verdict [expr { [ps $skew] <= 100 }] "$domain skew [ps $skew] ps over [llength $times] registers, limit 100 ps"
}

# Ratio crossings
# Each path end between two of clk_phy, clk_h and clk_q is traced back to all of its launching
# registers, and every pair's clock arrivals are compared. Pairs launched in the top and
# captured in a lane are counted again on their own line.

set ratio {clk_phy clk_h clk_q}
set pairs 0
set into_lanes 0
foreach launch $ratio {
  foreach capture $ratio {
    if { $launch eq $capture } {
      continue
    }
    set launch_clocks [domain_clocks $launch]
    set capture_clocks [domain_clocks $capture]
    set worst {all -1 into_lanes -1}
    set count {all 0 into_lanes 0}
    set ends [find_timing_paths -from [get_clocks $launch_clocks] -to [get_clocks $capture_clocks] \
      -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      set capture_register [get_full_name [$endpoint instance]]
      set capture_clock [get_name [get_property $end endpoint_clock]]
      if { ![dict exists $arrival $capture_register $capture_clock] } {
        continue
      }
      set capture_time [dict get $arrival $capture_register $capture_clock]
      set in_lane [regexp {^u_lane\d/} $capture_register]
      foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
        set launch_register [get_full_name [$start instance]]
        if { ![dict exists $arrival $launch_register] } {
          continue
        }
        set groups all
        if { $in_lane && ![regexp {^u_lane\d/} $launch_register] } {
          lappend groups into_lanes
        }
        dict for {clock time} [dict get $arrival $launch_register] {
          if { $clock ni $launch_clocks } {
            continue
          }
          set difference [expr { abs($time - $capture_time) }]
          foreach group $groups {
            dict incr count $group
            if { $difference > [dict get $worst $group] } {
              dict set worst $group $difference
              dict set worst_pair $group \
                "$launch_register ($clock [ps $time]) to $capture_register ($capture_clock [ps $capture_time])"
            }
          }
        }
      }
    }
    incr pairs [dict get $count all]
    incr into_lanes [dict get $count into_lanes]
    foreach {group text} {all "" into_lanes ", top into lanes"} {
      if { [dict get $count $group] == 0 } {
        continue
      }
      set difference [dict get $worst $group]
      verdict [expr { [ps $difference] <= 100 }] \
        "$launch to $capture$text arrival difference [ps $difference] ps over [dict get $count $group]\
        register pairs, limit 100 ps, worst [dict get $worst_pair $group]"
    }
  }
}
if { $pairs == 0 } {
  verdict 0 "no ratio-crossing register pair found"
}
if { $into_lanes == 0 } {
  verdict 0 "no ratio-crossing register pair from the top into a lane"
}

exit $::failed
