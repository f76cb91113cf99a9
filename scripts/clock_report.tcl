# Clock insertion, skew, ratio crossings and Gray pointer spread of one level at SS and FF
# Usage: make -f flow/flow.mk lane-clocks|top-clocks [CLOCK_ODB=db] [CLOCK_SPEF=spef] [CLOCK_SDC=sdc]
#   [CLOCK_ESTIMATE=placement|global_routing] NUM_CORES=2

source [file join [file dirname [info script]] report_procs.tcl]

# One session per corner
if { ![info exists ::env(CLOCK_CORNER)] } {
  exit [run_sessions [list $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [info script]] CLOCK_CORNER {slow fast}]
}

set corner $::env(CLOCK_CORNER)
set ::label $corner

# Libraries and database
suppress_message STA 1212
set database $::env(CLOCK_ODB)
set block [read_corner_database $corner $database]
set level [$block getName]

# Clock tree present
if { [instance_count $block clkbuf_*] == 0 } {
  stop "$database has no clock tree buffers (clkbuf_*)"
}

# Constraints, with the clocks propagated
set sdc $::env(LEVEL_SDC_FILE)
if { [info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne "" } {
  set sdc $::env(CLOCK_SDC)
}
set ::clock_tree_built 1
if { [catch { read_sdc $sdc } message] } {
  stop "cannot read $sdc: $message"
}
if { [llength [all_clocks]] == 0 } {
  stop "$sdc defines no clock"
}
foreach clock [all_clocks] {
  if { ![$clock is_propagated] } {
    stop "clock [get_name $clock] is not propagated"
  }
}

# Parasitics
# A routed database needs its SPEF. Before routing the placement estimate stands in, with clock
# wires on M5 as in the flow's tree step.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef ""
if { [info exists ::env(CLOCK_SPEF)] } {
  set spef $::env(CLOCK_SPEF)
}
if { $spef eq "" && [string match 6_* [file tail $database]] } {
  set spef [file rootname $database].spef
}
set estimate placement
if { [info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) ne "" } {
  set estimate $::env(CLOCK_ESTIMATE)
}
if { $estimate ni {placement global_routing} } {
  stop "CLOCK_ESTIMATE is $estimate, not placement or global_routing"
}
if { $spef ne "" } {
  if { ![file readable $spef] } {
    stop "no SPEF $spef"
  }
  if { [catch { read_spef $spef } message] } {
    stop "cannot read $spef: $message"
  }
  set missing [missing_parasitics]
  if { $missing > 0 } {
    stop "$missing drivers without parasitics after $spef"
  }
  set parasitics $spef
} elseif { $estimate eq "global_routing" } {
  # The global route's own layers; the database must hold its guides
  if { [catch { estimate_parasitics -global_routing } message] } {
    stop "no global-route estimate on $database: $message"
  }
  set missing [missing_parasitics]
  if { $missing > 0 } {
    stop "$missing drivers without parasitics after the global-route estimate"
  }
  set parasitics "global-route estimate"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "info  $corner  $level from $database, $sdc, $parasitics"

# Register arrivals
# Each register's clock arrival is taken midway between its early and late latency, as sign-off
# counts it. Clock gates and macros are no sinks.
source /opt/signoff/sdc.tcl
set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
set arrival {}
set domains {}
dict for {clock pins} $sinks {
  regsub {_l\d+$} $clock {} domain
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    dict set arrival [get_full_name [$pin instance]] $clock $time
    dict lappend domains $domain $time
  }
}

# Limits of the level
# Where only the whole hierarchy has a limit, the lane is held to its share of the clock
# budget, which is 250 ps of tree behind the lane pins and 60 ps between the lane trees.
switch $level {
  byte_lane {
    set expected {clk_phy clk_h clk_q rdqs_div}
    set insertion_limits {clk_phy 250 clk_h 250 clk_q 250}
    set insertion_kind "lane tree budget"
    set crossing_limit 60
    set crossing_kind "lane tree budget"
  }
  lobsterpot_phy {
    set expected {clk_phy clk_h clk_q pclk}
    set insertion_limits {clk_phy 595 clk_h 714 clk_q 714}
    set insertion_kind limit
    set crossing_limit 100
    set crossing_kind limit
  }
  default {
    stop "no limits for level $level"
  }
}
set skew_limit 80

# Insertion and skew per domain
foreach domain $expected {
  if { ![dict exists $domains $domain] } {
    verdict 0 "$domain reaches no register"
    continue
  }
  set times [dict get $domains $domain]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  set count [llength $times]
  if { [dict exists $insertion_limits $domain] } {
    set limit [dict get $insertion_limits $domain]
    verdict [expr { [ps $late] <= $limit }] \
      "$domain insertion [ps $early] to [ps $late] ps over $count registers, $insertion_kind $limit ps"
  }
  set skew [expr { $late - $early }]
  verdict [expr { [ps $skew] <= $skew_limit }] "$domain skew [ps $skew] ps, limit $skew_limit ps"
}

# Ratio crossings between clk_phy, clk_h and clk_q
set pairs 0
foreach {launch capture} [domain_pairs] {
  set launch_clocks [domain_clocks $launch]
  set capture_clocks [domain_clocks $capture]
  if { ![llength $launch_clocks] || ![llength $capture_clocks] } {
    continue
  }
  set crossing [dict get [crossing_differences $launch_clocks $capture_clocks $arrival 1000000] all]
  set count [dict get $crossing count]
  if { $count == 0 } {
    continue
  }
  incr pairs $count
  set worst [dict get $crossing difference]
  verdict [expr { [ps $worst] <= $crossing_limit }] \
    "$launch to $capture arrival difference [ps $worst] ps over $count register pairs,\
    $crossing_kind $crossing_limit ps, worst [dict get $crossing pair]"
}
if { $pairs == 0 } {
  verdict 0 "no ratio-crossing register pair found"
}

# Gray pointer spread
# Spread of the data arrival over a pointer's bits at the first synchroniser stage, from the
# earliest early arrival to the latest late one, counted from the launching clock edge.
if { $level eq "byte_lane" } {
  set pointers {}
  foreach cell [get_cells -hierarchical *u_rd_path/u_fifo/*stage1*] {
    set name [get_full_name $cell]
    if { [regexp {^(.*u_rd_path/u_fifo/.*)/stage1} $name -> synchroniser]
      && [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]] == 1 } {
      dict lappend pointers $synchroniser $cell
    }
  }
  if { [dict size $pointers] == 0 } {
    verdict 0 "no synchroniser first stage under u_rd_path/u_fifo"
  }
  dict for {synchroniser cells} $pointers {
    set early {}
    set late {}
    set untimed {}
    foreach cell $cells {
      set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      set own {}
      if { [dict exists $arrival [get_full_name $cell]] } {
        set own [dict keys [dict get $arrival [get_full_name $cell]]]
      }
      set found {}
      foreach side {min max} {
        foreach edge {rise fall} {
          set paths [[lindex [$data vertices] 0] path_iterator $edge $side]
          while { [$paths has_next] } {
            set path [$paths next]
            if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark] } {
              continue
            }
            if { [string match "*(clock *" [$path tag]] || $clock in $own } {
              continue
            }
            set launch [[sta::find_clock $clock] time [expr { $mark eq "^" ? "rise" : "fall" }]]
            lappend [expr { $side eq "min" ? "early" : "late" }] [expr { [$path arrival] - $launch }]
            dict set found $side 1
          }
          $paths finish
        }
      }
      if { [dict size $found] < 2 } {
        lappend untimed [get_full_name $cell]
      }
    }
    if { [llength $untimed] } {
      verdict 0 "$synchroniser has no early and late arrival from the write side at [join $untimed {, }]"
      continue
    }
    set first [tcl::mathfunc::min {*}$early]
    set last [tcl::mathfunc::max {*}$late]
    set spread [expr { $last - $first }]
    verdict [expr { [ps $spread] <= 300 }] \
      "$synchroniser Gray spread [ps $spread] ps over [llength $cells] bits\
      ([ps $first] to [ps $last] ps after the launching edge), limit 300 ps"
  }
}

exit $::failed
