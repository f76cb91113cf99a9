# The level's SDC on the netlist with scan flops, in a session of its own
# Every object query must match, each pattern on its own (a query written with -quiet may be
# empty), and every endpoint must be constrained. The SDC is then written out for the flow.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SDC_SESSION_ODB)

set ::sdc_unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks}

proc checked_query { query args } {
  set options {}
  set patterns {}
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set word [lindex $args $index]
    if { $word in {-filter -of_objects} } {
      lappend options $word [lindex $args [incr index]]
    } elseif { [string match -* $word] } {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set result [::checked_$query -quiet {*}$args]
  if { "-quiet" ni $options } {
    if { [llength $patterns] == 0 && [llength $result] == 0 } {
      lappend ::sdc_unmatched "$query $args"
    }
    foreach pattern $patterns {
      if { [llength [::checked_$query -quiet {*}$options $pattern]] == 0 } {
        lappend ::sdc_unmatched "$query $options $pattern"
      }
    }
  }
  return $result
}

foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query { args } "checked_query $query {*}\$args"
}

if { [catch { read_sdc $::env(LEVEL_SDC_FILE) } message] } {
  puts "Constraints: $::env(LEVEL_SDC_FILE) does not read: $message"
  exit 1
}
foreach query $queries {
  rename ::$query ""
  rename ::checked_$query ::$query
}

foreach query $::sdc_unmatched {
  puts "Constraints: matches nothing: $query"
}
if { [llength $::sdc_unmatched] > 0 } {
  exit 1
}
puts "Constraints: every query in $::env(LEVEL_SDC_FILE) matches"

# Port delays, endpoints and clocks
# An output without a delay is no endpoint to the timer, so port delays are checked as well.
# CONSTRAINT_WAIVERS names objects that may stay unconstrained, each with its reason in the
# level's configuration.
set faults 0
foreach error [sta::check_timing_cmd 1 1 0 1 1 1 1] {
  set objects {}
  foreach object [lrange $error 1 end] {
    set waived 0
    foreach pattern [env_var_or_empty CONSTRAINT_WAIVERS] {
      if { [string match $pattern $object] } {
        set waived 1
      }
    }
    if { !$waived } {
      lappend objects $object
    }
  }
  if { [llength $objects] > 0 || [llength $error] == 1 } {
    puts "Constraints: [lindex $error 0]"
    foreach object $objects {
      puts "  $object"
    }
    incr faults
  }
}
if { $faults > 0 } {
  puts "Constraints: unconstrained, unclocked or looped objects, or ports without a delay"
  exit 1
}

# Reported only
check_setup -verbose -multiple_clock
puts "Constraints: every endpoint is constrained"

write_sdc -no_timestamp $::env(SDC_SESSION_OUT)
exit 0
