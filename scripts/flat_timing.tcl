# Flat timing of lobsterpot_phy with its four lanes, func and shift at SS and FF
# Usage: make -f flow/flow.mk flat-timing [FLAT_LANE_NETLIST=v] [FLAT_LANE_SPEF=spef] [FLAT_TOP_NETLIST=v] [FLAT_TOP_SPEF=spef] NUM_CORES=2

source [file join [file dirname [info script]] report_procs.tcl]

# One sta session per mode and corner
if { ![info exists ::env(FLAT_CORNER)] } {
  exit [run_sessions [list sta -no_splash -threads $::env(NUM_CORES) -exit [info script]] \
    {FLAT_MODE FLAT_CORNER} {{func slow} {func fast} {shift slow} {shift fast}}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ::label "$mode $corner"

# Flat design and its constraints
source [file join [file dirname [info script]] flat_design.tcl]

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

# TX registers
# The serializer's capture clock is matched to the mean clk_phy arrival at the registers that
# launch the tx ports, which the integration notes give from this line.
foreach start [get_fanin -to [get_ports tx_*] -startpoints_only -flat] {
  set register [get_full_name [$start instance]]
  if { [dict exists $arrival $register clk_phy] } {
    dict set tx_registers $register [dict get $arrival $register clk_phy]
  }
}
if { ![info exists tx_registers] } {
  verdict 0 "no clk_phy register launches a tx port"
} else {
  set tx_times [dict values $tx_registers]
  set tx_mean [expr { [tcl::mathop::+ {*}$tx_times] / [llength $tx_times] }]
  puts [format "info  %s  TX registers: %d, clk_phy arrival mean %.1f ps, %.1f to %.1f ps" $::label \
    [llength $tx_times] [ps $tx_mean] [ps [tcl::mathfunc::min {*}$tx_times]] \
    [ps [tcl::mathfunc::max {*}$tx_times]]]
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

# Ratio crossings between clk_phy, clk_h and clk_q
# Pairs launched in the top and captured in a lane are counted again on their own line.
set pairs 0
set into_lanes 0
foreach {launch capture} [domain_pairs] {
  set launch_clocks [domain_clocks $launch]
  set capture_clocks [domain_clocks $capture]
  set crossing [crossing_differences $launch_clocks $capture_clocks $arrival 10000000 {^u_lane\d/}]
  incr pairs [dict get $crossing all count]
  incr into_lanes [dict get $crossing into count]
  foreach {group text} {all "" into ", top into lanes"} {
    set count [dict get $crossing $group count]
    if { $count == 0 } {
      continue
    }
    set difference [dict get $crossing $group difference]
    verdict [expr { [ps $difference] <= 100 }] \
      "$launch to $capture$text arrival difference [ps $difference] ps over $count\
      register pairs, limit 100 ps, worst [dict get $crossing $group pair]"
  }
}
if { $pairs == 0 } {
  verdict 0 "no ratio-crossing register pair found"
}
if { $into_lanes == 0 } {
  verdict 0 "no ratio-crossing register pair from the top into a lane"
}

exit $::failed
