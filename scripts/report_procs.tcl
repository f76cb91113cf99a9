# Procedures shared by the project's own clock and timing reports (clock_report.tcl,
# crossing_report.tcl, flat_timing.tcl, trunk_report.tcl). Each session sets ::label, its corner
# or its mode and corner, before it reports.
set ::failed 0

proc verdict { passed text } {
  if { $passed } {
    puts "PASS  $::label  $text"
  } else {
    puts "FAIL  $::label  $text"
    set ::failed 1
  }
}

proc stop { text } {
  puts "FAIL  $::label  $text"
  exit 1
}

proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

proc readable { file } {
  if { $file eq "" || ![file readable $file] } {
    stop "cannot read [expr { $file eq "" ? "an unnamed file" : $file }]"
  }
  return $file
}

# Sessions of a report
# With both corners loaded, a generated clock's latency mixes them, so each corner runs in a
# session of its own and the calling session only collects the exit codes. A session is a list of
# values for the environment variables that select it, and its label joins them ("func slow").
# The failure text may name the session as $label.
proc run_sessions { command variables sessions {failure "session ended with a miss or an error"} } {
  set status 0
  foreach session $sessions {
    foreach variable $variables value $session {
      set ::env($variable) $value
    }
    set label [join $session]
    if { [catch { exec {*}$command >@ stdout 2>@ stderr }] } {
      puts "FAIL  $label  [subst -nocommands -nobackslashes $failure]"
      set status 1
    }
  }
  return $status
}

# Libraries of a corner and a database, in OpenROAD
proc read_corner_database { corner database } {
  if { [catch {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $library
    }
    read_db $database
  } message] } {
    stop "cannot read $database: $message"
  }
  return [ord::get_db_block]
}

proc instance_count { block pattern } {
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      incr count
    }
  }
  return $count
}

# Drivers left without parasitics that have a load. CTS dummy loads and unused input ports
# drive no net and are left out.
proc missing_parasitics { } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if { ![regexp {Found \d+ unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> partial] } {
    stop "unreadable parasitic annotation report"
  }
  set missing $partial
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1 } {
      incr missing
    }
  }
  return $missing
}

# The clocks of a ratio domain (clk_phy, clk_h or clk_q) that reach registers, with or without
# a lane suffix; ::sinks holds the clocks with sinks
proc domain_clocks { domain } {
  set names {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if { [regsub {_l\d+$} $name {}] eq $domain && [dict exists $::sinks $name] } {
      lappend names $name
    }
  }
  return $names
}

# Launch and capture domains of every ratio crossing, in report order
proc domain_pairs { } {
  set pairs {}
  foreach launch {clk_phy clk_h clk_q} {
    foreach capture {clk_phy clk_h clk_q} {
      if { $launch ne $capture } {
        lappend pairs $launch $capture
      }
    }
  }
  return $pairs
}

# Clock arrival differences of the register pairs from the launch clocks to the capture clocks
# Each path end is traced back to all of its launching registers, and every pair's clock arrivals
# are compared. arrival holds them by register and clock. Every pair counts in the group all. With
# a pattern, a pair captured by a register whose name matches it and launched by one that does not
# counts in the group into as well. Each group gets its pair count, its largest difference and
# that pair.
proc crossing_differences { launch_clocks capture_clocks arrival path_count {inner ""} } {
  set groups all
  if { $inner ne "" } {
    lappend groups into
  }
  foreach group $groups {
    dict set count $group 0
    dict set worst $group -1
    dict set worst_pair $group ""
  }
  set ends [find_timing_paths -from [get_clocks $launch_clocks] -to [get_clocks $capture_clocks] \
    -path_delay max -group_path_count $path_count -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set capture_register [get_full_name [$endpoint instance]]
    set capture_clock [get_name [get_property $end endpoint_clock]]
    if { ![dict exists $arrival $capture_register $capture_clock] } {
      continue
    }
    set capture_time [dict get $arrival $capture_register $capture_clock]
    set inside [expr { $inner ne "" && [regexp $inner $capture_register] }]
    foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
      set launch_register [get_full_name [$start instance]]
      if { ![dict exists $arrival $launch_register] } {
        continue
      }
      set pair_groups all
      if { $inside && ![regexp $inner $launch_register] } {
        lappend pair_groups into
      }
      dict for {clock time} [dict get $arrival $launch_register] {
        if { $clock ni $launch_clocks } {
          continue
        }
        set difference [expr { abs($time - $capture_time) }]
        foreach group $pair_groups {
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
  set result {}
  foreach group $groups {
    dict set result $group [dict create count [dict get $count $group] \
      difference [dict get $worst $group] pair [dict get $worst_pair $group]]
  }
  return $result
}
