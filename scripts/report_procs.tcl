# Procedures shared by the project's own clock and timing reports (clock_report.tcl,
# crossing_report.tcl, flat_timing.tcl, trunk_report.tcl). Each report sets ::label, the
# session's corner or mode and corner, before it sources this file.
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
