# Worst setup slack at the slow corner and hold slack at the fast corner, per clock
set report [open $::env(REPORTS_DIR)/slack_by_clock.txt w]
puts $report [format "%-12s %12s %12s" clock "setup (slow)" "hold (fast)"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths -path_group $name -path_delay $delay -corner $corner \
      -group_path_count 1]
    if { [llength $paths] == 0 } {
      lappend values "-"
    } else {
      lappend values [format "%.1f" [get_property [lindex $paths 0] slack]]
    }
  }
  puts $report [format "%-12s %12s %12s" $name {*}$values]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/slack_by_clock.txt]
