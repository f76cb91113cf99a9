# Top clock trunk: tap latency, lane clock pins and register insertion at SS and FF
# Usage, under the top's flow settings: make -f $FLOW_HOME/Makefile ... run
#   RUN_SCRIPT=scripts/trunk_report.tcl TRUNK_ODB=<4_cts.odb or later> [TRUNK_SPEF=<spef>]

source [file join [file dirname [info script]] report_procs.tcl]

# One session per corner
if { ![info exists ::env(TRUNK_CORNER)] } {
  exit [run_sessions [list $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 [info script]] \
    TRUNK_CORNER {slow fast} {the $label session ended with an error or a miss}]
}

set corner $::env(TRUNK_CORNER)
set ::label $corner

# Libraries, database, constraints with the clocks propagated
suppress_message STA 1212
suppress_message STA 1111
if { ![info exists ::env(TRUNK_ODB)] } {
  stop "TRUNK_ODB names no database"
}
set database $::env(TRUNK_ODB)
set block [read_corner_database $corner $database]
set ::clock_tree_built 1
if { [catch { read_sdc $::env(LEVEL_SDC_FILE) } message] } {
  stop "cannot read $::env(LEVEL_SDC_FILE): $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) ne "" } {
  if { [catch { read_spef $::env(TRUNK_SPEF) } message] } {
    stop "cannot read $::env(TRUNK_SPEF): $message"
  }
  set parasitics $::env(TRUNK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
puts "info  $corner  [$block getName] from $database, $parasitics"
sta::worst_slack_cmd max

# Late arrival of a clock's rising edge at a pin, in the session's one corner
proc arrival { pin clock } {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key name scene edge
    if { $name eq $clock && $edge eq "rise" } {
      return [ps $time]
    }
  }
  stop "no $clock arrival at [get_full_name $pin]"
}

proc spread { values } {
  return [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
}

# Trunk present
set trunk_buffers [instance_count $block clk_trunk_*]
if { $trunk_buffers == 0 } {
  stop "$database has no trunk buffers (clk_trunk_*)"
}
puts "info  $corner  $trunk_buffers trunk buffers"

# Taps
# A tap's latency is the mean clk_phy arrival at the clock pins of its divider set's gates.
set groups [dict create lane0 {g_lane\[0\][./]u_set} lane1 {g_lane\[1\][./]u_set} \
  lane2 {g_lane\[2\][./]u_set} lane3 {g_lane\[3\][./]u_set} shared {u_shared_set}]
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
  -filter "lib_pin_name == CLK"]
set taps {}
set line ""
dict for {tap pattern} $groups {
  set times {}
  foreach pin $gate_pins {
    if { [regexp "^u_clock_reset\[./\]$pattern\[./\]" [string map {\\ {}} [get_full_name $pin]]] } {
      lappend times [arrival $pin clk_phy]
    }
  }
  if { [llength $times] < 2 } {
    stop "tap $tap has [llength $times] clock gates"
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  dict set taps $tap $mean
  append line [format " %s %.1f" $tap $mean]
}
puts "info  $corner  tap latency (ps):$line"
set tap_spread [spread [dict values $taps]]
verdict [expr { $tap_spread <= 20.0 }] [format "tap spread %.1f ps, limit 20 ps" $tap_spread]

# Lane clock pins
set all_pins {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  set times {}
  foreach {pin clock} [list clk_phy clk_phy clk_h clk_h_l$lane clk_q clk_q_l$lane] {
    set object [get_pins u_lane$lane/$pin]
    if { $object eq "" } {
      stop "no pin u_lane$lane/$pin"
    }
    lappend times [arrival $object $clock]
  }
  lappend all_pins {*}$times
  verdict [expr { [spread $times] <= 15.0 }] [format \
    "u_lane%d clk_phy %.1f clk_h %.1f clk_q %.1f ps, spread %.1f ps, limit 15 ps" $lane {*}$times \
    [spread $times]]
}
verdict [expr { [spread $all_pins] <= 20.0 }] [format \
  "twelve lane clock pins from %.1f to %.1f ps, spread %.1f ps, limit 20 ps" \
  [tcl::mathfunc::min {*}$all_pins] [tcl::mathfunc::max {*}$all_pins] [spread $all_pins]]
puts [format "info  %s  clk_phy insertion to the lane registers with the 250 ps lane tree budget:\
  %.1f ps, limit 595 ps" $corner [expr { [tcl::mathfunc::max {*}$all_pins] + 250.0 }]]

# Top registers per clock
# Midway between early and late latency, as sign-off counts it, with macros left out.
set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $sinks {
  set times {}
  dict for {pin corners} $pins {
    lappend times [ps [lindex [dict values $corners] 0]]
  }
  puts [format "info  %s  %-10s %5d registers, insertion %.1f to %.1f ps, skew %.1f ps" $corner \
    $clock [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [spread $times]]
}

# Forwarded DFI clocks against their channel's DFI registers
# The DFI port budgets count from the mean clk_q arrival at those registers, and the controller
# times DFI against the forwarded clock, so the two must leave together. The limit is the kit's
# window for registers on port paths, 30 ps.
foreach {port lanes} {clk_dfi_a {0 1} clk_dfi_b {2 3}} {
  set object [get_ports $port]
  if { $object eq "" } {
    stop "no port $port"
  }
  set port_time ""
  dict for {key time} [::clock_arrival::edges [lindex [[sta::get_port_pin $object] vertices] 0] rise max] {
    if { [lindex $key 2] eq "rise" } {
      set port_time [ps $time]
    }
  }
  if { $port_time eq "" } {
    stop "no clock arrival at port $port"
  }
  set times {}
  foreach lane $lanes {
    if { ![dict exists $sinks clk_q_l$lane] } {
      stop "no registers on clk_q_l$lane"
    }
    dict for {pin corners} [dict get $sinks clk_q_l$lane] {
      if { [regexp {g_slice\[[0-3]\][./]u_dfi_pipe} [get_full_name $pin]] } {
        lappend times [ps [lindex [dict values $corners] 0]]
      }
    }
  }
  if { [llength $times] == 0 } {
    stop "no DFI registers for $port"
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  verdict [expr { abs($port_time - $mean) <= 30.0 }] [format \
    "%s leaves at %.1f ps, its %d DFI registers' mean %.1f ps, offset %+.1f ps, limit 30 ps" \
    $port $port_time [llength $times] $mean [expr { $port_time - $mean }]]
}

exit $::failed
