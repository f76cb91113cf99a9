# Ratio crossings of lobsterpot_phy with its four lanes, functional mode at SS and FF
# Usage: make -f flow/flow.mk crossing-report [FLAT_LANE_NETLIST=v] [FLAT_LANE_SPEF=spef] [FLAT_TOP_NETLIST=v] [FLAT_TOP_SPEF=spef]
#   [FLAT_FUNC_SDC=sdc] [CROSSING_LANE_SDC=sdc] [CROSSING_CORNERS=slow|fast|"slow fast"] NUM_CORES=2

set ratio {clk_phy clk_h clk_q}
set limit 100
set top_sdc $::env(PROJECT_DIR)/constraints/lobsterpot_phy.func.sdc
if { [info exists ::env(FLAT_FUNC_SDC)] && $::env(FLAT_FUNC_SDC) ne "" } {
  set top_sdc $::env(FLAT_FUNC_SDC)
}
set lane_sdc $::env(PROJECT_DIR)/constraints/byte_lane.func.sdc
if { [info exists ::env(CROSSING_LANE_SDC)] && $::env(CROSSING_LANE_SDC) ne "" } {
  set lane_sdc $::env(CROSSING_LANE_SDC)
}

# Crossings that the RTL has
# Every lane crosses all six ways inside. The top's DFI pipeline feeds each lane's clk_phy and
# clk_h registers from clk_q, each lane's status (ECC counts on clk_h, the underrun flag on
# clk_phy) goes to the core registers on clk_q, and the top's training and core logic cross
# between clk_h and clk_q. A group listed here that comes out without a register pair fails.
set expected {
  inside {{clk_phy clk_h} {clk_phy clk_q} {clk_h clk_phy} {clk_h clk_q} {clk_q clk_phy} {clk_q clk_h}}
  into {{clk_q clk_phy} {clk_q clk_h}}
  from {{clk_phy clk_q} {clk_h clk_q}}
  top {{clk_h clk_q} {clk_q clk_h}}
}

# Multicycle paths of an SDC and of the SDCs it sources
# The reason of each is the comment right above it, or above the block that holds it.
proc multicycle_paths { file } {
  set stream [open [readable $file]]
  set lines [split [read $stream] "\n"]
  close $stream
  set paths {}
  set chunk ""
  set comment {}
  set block_comment {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if { [string index $text 0] eq "#" } {
      lappend comment [string trim [string trimleft $text #]]
      continue
    }
    if { $text eq "" } {
      set comment {}
      continue
    }
    if { $chunk eq "" } {
      set block_comment $comment
      set start $number
      if { [regexp {^source\s+(\S+\.sdc)$} $text -> path] } {
        lappend paths {*}[multicycle_paths [subst -nocommands -nobackslashes $path]]
      }
    }
    append chunk $line "\n"
    if { [regexp {(^|[\s\[\{;])set_multicycle_path\M} $text] } {
      set reason [expr { [llength $comment] ? $comment : $block_comment }]
      lappend paths [list $file $number $text [join $reason " "]]
    }
    set comment {}
    if { [string index $line end] ne "\\" && [info complete $chunk] } {
      # A command over several lines is shown whole.
      if { [llength $paths] && [lindex $paths end 0] eq $file && [lindex $paths end 1] == $start
        && $number > $start } {
        lset paths end 2 [regsub -all {\s*\\\n\s*} [string trim $chunk] " "]
      }
      set chunk ""
    }
  }
  return $paths
}

# Sessions
# With both corners loaded, a generated clock's latency mixes them, so each corner of the flat
# design runs in a session of its own, after one for the lane's own SDC on the lane alone. This
# session lists the multicycle paths and collects the exit codes.
if { ![info exists ::env(CROSSING_SESSION)] } {
  set ::label sdc
  source [file join [file dirname [info script]] report_procs.tcl]
  foreach file [list $top_sdc $lane_sdc] {
    set paths [multicycle_paths $file]
    if { [llength $paths] == 0 } {
      puts "info  sdc  no multicycle path in $file and the SDCs it sources"
    }
    foreach path $paths {
      lassign $path source line text reason
      verdict [expr { $reason ne "" }] "multicycle path at [file tail $source] line $line: $text\
        ([expr { $reason eq "" ? "no reason given" : $reason }])"
    }
  }
  set status $::failed
  set corners {slow fast}
  if { [info exists ::env(CROSSING_CORNERS)] && $::env(CROSSING_CORNERS) ne "" } {
    set corners $::env(CROSSING_CORNERS)
  }
  set missed {}
  set command [list sta -no_splash -threads $::env(NUM_CORES) -exit [info script]]
  foreach session [list lane {*}$corners] {
    set start [clock seconds]
    if { [run_sessions $command CROSSING_SESSION [list $session]] } {
      lappend missed $session
      set status 1
    }
    puts "info  $session  session took [expr { [clock seconds] - $start }] s"
  }
  if { $::failed } {
    set missed [linsert $missed 0 sdc]
  }
  set ::label all
  if { $status == 0 } {
    verdict 1 "no miss in any session ([join [list sdc lane {*}$corners] {, }])"
  } else {
    verdict 0 "misses or errors in sessions [join $missed {, }]"
  }
  exit $status
}

set session $::env(CROSSING_SESSION)
set ::label $session
source [file join [file dirname [info script]] report_procs.tcl]

# False paths between ratio clocks
# Two checks find them. Each set_false_path and set_clock_groups that the constraints make is
# recorded with the objects it was given, and its sides are resolved to the clocks of their
# registers afterwards (an open side stands for every clock), since the SDCs name registers
# through variables and loops that a text search cannot follow. And every endpoint that the
# netlist connects to a register of another ratio domain must be timed from that domain at
# setup and at hold, which catches a cut made in any other way.
set exceptions {}
proc record_exception { command args } {
  lappend ::exceptions [list $command [info script] [sta::sdc_file_line] $args]
  # OpenSTA finds the SDC line on the call stack and reads each frame's command as a list, so
  # the call is built as a list and not with {*}.
  set call [linsert $args 0 ::sdc_$command]
  uplevel 1 $call
}
foreach command {set_false_path set_clock_groups} {
  rename ::$command ::sdc_$command
  interp alias {} ::$command {} record_exception $command
}

proc ratio_domain { clock } {
  if { [regexp {^(clk_phy|clk_h|clk_q)(_l\d+)?$} $clock -> domain] } {
    return $domain
  }
  return ""
}

proc place { register } {
  if { [regexp {^(u_lane\d)/} $register -> lane] } {
    return $lane
  }
  return $::home
}

# Ratio domains of the objects of one exception side
proc object_domains { objects } {
  while { [llength $objects] != [llength [concat {*}$objects]] } {
    set objects [concat {*}$objects]
  }
  set domains {}
  foreach object $objects {
    set clocks {}
    if { ![sta::is_object $object] } {
      set found [concat [get_clocks -quiet $object] [get_ports -quiet $object] \
        [get_cells -quiet $object] [get_pins -quiet $object]]
      set clocks [object_domains $found]
    } else {
      switch [sta::object_type $object] {
        Clock {
          set clocks [get_name $object]
        }
        Port {
          set clocks [pin_clocks [sta::find_pin [get_full_name $object]]]
        }
        Pin {
          set clocks [concat [pin_clocks $object] [register_clocks [$object instance]]]
        }
        Instance {
          set clocks [register_clocks $object]
        }
      }
    }
    foreach clock $clocks {
      set domain [ratio_domain $clock]
      if { $domain ne "" } {
        dict set domains $domain 1
      }
    }
  }
  return [dict keys $domains]
}

proc pin_clocks { pin } {
  set clocks {}
  if { $pin ne "NULL" } {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return $clocks
}

# Clocks of a register, or of every register below a hierarchical instance
proc register_clocks { instance } {
  set name [get_full_name $instance]
  if { [dict exists $::registers $name] } {
    return [dict keys [dict get $::registers $name clocks]]
  }
  set clocks {}
  if { [get_property $instance is_hierarchical] } {
    dict for {register data} $::registers {
      if { [string match $name/* $register] } {
        lappend clocks {*}[dict keys [dict get $data clocks]]
      }
    }
  }
  return [lsort -unique $clocks]
}

proc crosses { first second } {
  foreach a $first {
    foreach b $second {
      if { $a ne $b } {
        return 1
      }
    }
  }
  return 0
}

proc check_exceptions { sources } {
  set false_paths 0
  set clock_groups 0
  set declared 0
  foreach record $::exceptions {
    lassign $record command file line arguments
    set where "$command at [file tail $file] line $line"
    set sides {}
    set key ""
    foreach word $arguments {
      if { $key ne "" } {
        dict lappend sides $key $word
        set key ""
        continue
      }
      switch -- $word {
        -from - -rise_from - -fall_from { set key from }
        -to - -rise_to - -fall_to { set key to }
        -group { set key group }
        -through - -rise_through - -fall_through - -comment - -name { set key skip }
      }
    }
    if { $command eq "set_false_path" } {
      incr false_paths
      set from [expr { [dict exists $sides from] ? [object_domains [dict get $sides from]] : $::ratio }]
      set to [expr { [dict exists $sides to] ? [object_domains [dict get $sides to]] : $::ratio }]
      if { [crosses $from $to] } {
        verdict 0 "$where is declared from [join $from /] to [join $to /]"
        incr declared
      }
      continue
    }
    incr clock_groups
    set groups {}
    set grouped {}
    foreach group [expr { [dict exists $sides group] ? [dict get $sides group] : {} }] {
      lappend groups [object_domains $group]
      foreach clock [concat {*}$group] {
        lappend grouped [expr { [sta::is_object $clock] ? [get_name $clock] : $clock }]
      }
    }
    # A single group is set apart from every other clock.
    if { [llength $groups] == 1 } {
      set rest {}
      foreach clock [all_clocks] {
        if { [get_name $clock] ni $grouped } {
          lappend rest $clock
        }
      }
      lappend groups [object_domains $rest]
    }
    set apart 0
    for { set first 0 } { $first < [llength $groups] } { incr first } {
      for { set second 0 } { $second < [llength $groups] } { incr second } {
        if { $first != $second && [crosses [lindex $groups $first] [lindex $groups $second]] } {
          set apart 1
        }
      }
    }
    if { $apart } {
      verdict 0 "$where sets ratio clocks apart: [join [lmap group $groups { join $group / }] {, }]"
      incr declared
    }
  }
  verdict [expr { $declared == 0 }] "$declared of $false_paths false paths and $clock_groups clock groups\
    in [join $sources { and }] lie between ratio clocks"
}

# Registers and their clock arrivals
# Each register's arrival is taken midway between its early and late latency, as flat_timing.tcl
# counts it. Clock gates and SRAMs are no sinks.
proc read_registers { } {
  set ::registers {}
  set ::launch_pins {}
  dict for {clock pins} [::clock_arrival::latencies {fakeram_256x128}] {
    set domain [ratio_domain $clock]
    dict for {pin corners} $pins {
      set register [get_full_name [$pin instance]]
      dict set ::registers $register clocks $clock [lindex [dict values $corners] 0]
      if { $domain ne "" } {
        dict set ::launch_pins $domain [place $register] [get_full_name $pin] $pin
      }
    }
  }
  foreach domain $::ratio {
    if { ![dict exists $::launch_pins $domain] } {
      stop "$domain reaches no register"
    }
  }
}

# Registers in the fan-in of an endpoint, kept for the next launching place
proc launching_registers { endpoint } {
  set name [get_full_name $endpoint]
  if { ![dict exists $::starts $name] } {
    set registers {}
    foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
      set register [get_full_name [$start instance]]
      if { [dict exists $::registers $register] } {
        lappend registers $register
      }
    }
    dict set ::starts $name $registers
  }
  return [dict get $::starts $name]
}

# Crossings from each launching domain and place
# A group of register pairs is keyed by launching domain, capturing domain, launching place and
# capturing place. It holds the endpoints that the netlist connects, the slack of each timed
# endpoint at setup and hold, and with count_pairs the worst arrival difference of its pairs.
proc find_crossings { count_pairs } {
  set ::groups {}
  set ::starts {}
  foreach launch $::ratio {
    set capture_clocks {}
    foreach clock [all_clocks] {
      set domain [ratio_domain [get_name $clock]]
      if { $domain ne "" && $domain ne $launch } {
        lappend capture_clocks $clock
      }
    }
    dict for {from pins} [dict get $::launch_pins $launch] {
      set instances {}
      foreach pin [dict values $pins] {
        lappend instances [$pin instance]
      }
      set outputs [get_pins -of_objects $instances -filter "direction == output"]
      foreach endpoint [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
        set register [get_full_name [$endpoint instance]]
        if { ![dict exists $::registers $register] } {
          continue
        }
        foreach clock [dict keys [dict get $::registers $register clocks]] {
          set capture [ratio_domain $clock]
          if { $capture ne "" && $capture ne $launch } {
            dict set ::groups [list $launch $capture $from [place $register]] netlist \
              [get_full_name $endpoint] 1
          }
        }
      }
      foreach delay {max min} {
        if { [catch { set ends [find_timing_paths -from [dict values $pins] -to $capture_clocks \
          -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] } message] } {
          stop "cannot time $launch at $from: $message"
        }
        # The path ends are gone at the next search, so each is read here.
        foreach end $ends {
          set endpoint [get_property $end endpoint]
          set register [get_full_name [$endpoint instance]]
          set clock [get_name [get_property $end endpoint_clock]]
          if { ![dict exists $::registers $register clocks $clock] } {
            continue
          }
          set slack [get_property $end slack]
          if { ![string is double -strict $slack] } {
            stop "unreadable slack $slack at [get_full_name $endpoint]"
          }
          set key [list $launch [ratio_domain $clock] $from [place $register]]
          set name [get_full_name $endpoint]
          dict set ::groups $key $delay $name $slack
          if { ![dict exists $::groups $key worst_$delay] || $slack < [dict get $::groups $key worst_$delay] } {
            dict set ::groups $key worst_$delay $slack
            dict set ::groups $key worst_${delay}_end $name
          }
          if { !$count_pairs || $delay ne "max" } {
            continue
          }
          set capture_time [dict get $::registers $register clocks $clock]
          foreach start [launching_registers $endpoint] {
            if { [place $start] ne $from } {
              continue
            }
            dict for {start_clock time} [dict get $::registers $start clocks] {
              if { [ratio_domain $start_clock] ne $launch } {
                continue
              }
              set difference [expr { abs($time - $capture_time) }]
              set count [expr { [dict exists $::groups $key pairs] ? [dict get $::groups $key pairs] : 0 }]
              dict set ::groups $key pairs [incr count]
              if { ![dict exists $::groups $key difference] || $difference > [dict get $::groups $key difference] } {
                dict set ::groups $key difference $difference
                dict set ::groups $key worst_pair \
                  "$start ($start_clock [ps $time]) to $register ($clock [ps $capture_time])"
              }
            }
          }
        }
      }
    }
  }
}

# Endpoints reached from another ratio domain and not timed from it
proc check_timed { } {
  set total 0
  set untimed 0
  dict for {key group} $::groups {
    lassign $key launch capture from to
    if { ![dict exists $group netlist] } {
      continue
    }
    set endpoints [dict keys [dict get $group netlist]]
    incr total [llength $endpoints]
    foreach {delay check} {max setup min hold} {
      set missing {}
      foreach endpoint $endpoints {
        if { ![dict exists $group $delay $endpoint] } {
          lappend missing $endpoint
        }
      }
      if { [llength $missing] } {
        verdict 0 "$launch to $capture [group_name $from $to], [llength $missing] of [llength $endpoints]\
          endpoints that $launch registers reach are not timed at $check, such as [lindex $missing 0]"
        incr untimed
      }
    }
  }
  if { $total == 0 } {
    verdict 0 "no endpoint that a register of another ratio domain reaches"
  } elseif { $untimed == 0 } {
    verdict 1 "all $total endpoints that a register of another ratio domain reaches are timed at setup and hold"
  }
}

proc amount { count noun } {
  return "$count $noun[expr { $count == 1 ? "" : "s" }]"
}

proc group_name { from to } {
  if { $from eq $to } {
    switch $from {
      top { return "in the top" }
      lane { return "inside the lane" }
      default { return "inside $from" }
    }
  }
  return "[expr { $from eq "top" ? "top" : $from }] into [expr { $to eq "top" ? "the top" : $to }]"
}

proc group_kind { from to } {
  if { $from ne $to } {
    return [expr { $from eq "top" ? "into" : $to eq "top" ? "from" : "across" }]
  }
  return [expr { $from eq "top" ? "top" : "inside" }]
}

# Clock arrivals as sign-off measures them
source /opt/signoff/sdc.tcl

# Lane alone
# The lane's own SDC is read on the lane's netlist for its exceptions and untimed endpoints.
# Slacks and arrivals come from the flat sessions.
if { $session eq "lane" } {
  set ::home lane
  suppress_msg 1212
  foreach library $::env(SLOW_LIB_FILES) {
    if { [string match byte_lane_* [file tail $library]] } {
      continue
    }
    if { [catch { read_liberty [readable $library] } message] } {
      stop "cannot read $library: $message"
    }
  }
  set lane_netlist [readable $::env(FLAT_LANE_NETLIST)]
  if { [catch {
    read_verilog $lane_netlist
    link_design byte_lane
  } message] } {
    stop "cannot link byte_lane from $lane_netlist: $message"
  }
  set ::clock_tree_built 1
  if { [catch { read_sdc [readable $lane_sdc] } message] } {
    stop "cannot read $lane_sdc: $message"
  }
  puts "info  lane  byte_lane from $lane_netlist, $lane_sdc"
  read_registers
  check_exceptions [list $lane_sdc]
  find_crossings 0
  check_timed
  foreach pair [dict get $expected inside] {
    lassign $pair launch capture
    if { ![dict exists $::groups [list $launch $capture lane lane] max] } {
      verdict 0 "$launch to $capture inside the lane, no register pair, though the RTL has them"
    }
  }
  exit $::failed
}

# Flat design
set mode func
set corner $session
set ::home top
source [file join [file dirname [info script]] flat_design.tcl]
read_registers
check_exceptions [list $sdc "the lanes' capture FIFO exceptions"]
find_crossings 1
check_timed

# Groups
# Inside each lane, among the top's own registers, from the top into each lane and back, and
# any pair from one lane into another
set order {}
foreach lane $lanes {
  lappend order [list $lane $lane]
}
lappend order {top top}
foreach lane $lanes {
  lappend order [list top $lane]
}
foreach lane $lanes {
  lappend order [list $lane top]
}
foreach from $lanes {
  foreach to $lanes {
    if { $from ne $to } {
      lappend order [list $from $to]
    }
  }
}
foreach launch $ratio {
  foreach capture $ratio {
    if { $launch eq $capture } {
      continue
    }
    foreach places $order {
      lassign $places from to
      set key [list $launch $capture $from $to]
      set kind [group_kind $from $to]
      set text "$launch to $capture [group_name $from $to]"
      if { ![dict exists $::groups $key max] } {
        if { [dict exists $expected $kind] && [list $launch $capture] in [dict get $expected $kind] } {
          verdict 0 "$text, no register pair, though the RTL has them"
        } elseif { $kind ne "across" } {
          puts "info  $::label  $text, no register pair"
        }
        continue
      }
      set group [dict get $::groups $key]
      set endpoints [dict size [dict get $group max]]
      if { ![dict exists $group difference] } {
        verdict 0 "$text, [amount $endpoints endpoint] without a launching register"
        continue
      }
      set slacks {}
      set misses {}
      foreach {delay check} {max setup min hold} {
        if { ![dict exists $group worst_$delay] } {
          lappend slacks "no $check path"
          continue
        }
        set slack [dict get $group worst_$delay]
        lappend slacks [format "%s %.1f ps" $check $slack]
        if { $slack < 0 } {
          lappend misses [format "%s, %s slack %.1f ps at %s" $text $check $slack \
            [dict get $group worst_${delay}_end]]
        }
      }
      set difference [dict get $group difference]
      verdict [expr { [ps $difference] <= $limit }] \
        "$text, [amount $endpoints endpoint]: [join $slacks {, }], arrival difference [ps $difference] ps\
        over [amount [dict get $group pairs] "register pair"], limit $limit ps, worst [dict get $group worst_pair]"
      foreach miss $misses {
        verdict 0 $miss
      }
    }
  }
}

exit $::failed
