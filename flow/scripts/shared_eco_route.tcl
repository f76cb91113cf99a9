# Detailed routing of an ECO on a routed level, shared by the lane's and the top's ECO stages
# The caller has legalised the new and resized cells, taken the wires off their nets and run the
# incremental global route. Only those nets are open: every other net keeps its wires.
#
# The detailed router picks each cell's access pattern with its neighbours in the row, so a cell
# beside a new or moved one can lose the access point that its kept wires end on, and the router
# then stops with DRT-1231 on a cell that the ECO did not touch (the lane's ECO in its third
# pass, runs/lane-eco-1.rst; the top's on u_training/u_lane3/_10468_, runs/top-final-3.rst).
# Then the nets of every cell that the router names so, and those of every cell within eco_reach
# um of it in its row, lose their wires (their global routes stay, so only the detailed router
# sees them again), and the router starts again, at most eco_retries times. The router can name
# several pins before it stops (three in the top's second ECO round, runs/top-final-5.rst), and
# all of them are freed in one try. Violations that the router leaves between kept wires are
# treated the same way, with the nets that they name. A try that ends where the one before it
# did (the same violation count on the same nets, or the same pins without access) stops the
# stage, since taking the same wires off again does not help where one side of a violation is a
# power rail (1,305 violations in four tries, runs/top-final-5.rst).

# Standard cells in 5 um bins of each row
proc eco_row_bins { block } {
  set dbu [$block getDbUnitsPerMicron]
  set bin_width [expr { 5 * $dbu }]
  set bins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      continue
    }
    set box [$inst getBBox]
    for { set bin [expr { [$box xMin] / $bin_width }] } { $bin <= [$box xMax] / $bin_width } { incr bin } {
      dict lappend bins [list [$box yMin] $bin] $inst
    }
  }
  return [list $bin_width $bins]
}

# Signal nets of the cells within reach (in database units) of inst in its row, inst's own too
proc eco_neighbour_nets { inst reach row_bins } {
  lassign $row_bins bin_width bins
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $reach }]
  set x1 [expr { [$box xMax] + $reach }]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend nets [$iterm getNet]
    }
  }
  for { set bin [expr { $x0 / $bin_width }] } { $bin <= $x1 / $bin_width } { incr bin } {
    set key [list [$box yMin] $bin]
    if { ![dict exists $bins $key] } {
      continue
    }
    foreach other [dict get $bins $key] {
      set other_box [$other getBBox]
      if { [$other_box xMax] < $x0 || [$other_box xMin] > $x1 } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

# A net without a global route keeps its wires, since the detailed router would have no guide
proc eco_destroy_wires { nets } {
  set count 0
  foreach net [lsort -unique $nets] {
    if { [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0 } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Every signal net's wires, for a level that is routed again whole from its global routes
proc eco_destroy_all_wires { block } {
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Violations left in the router's report, and the signal nets that they name
proc eco_report_nets { block report } {
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all {violation type:} $text]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\/ /} $name]]
    }
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return [list $count [lsort -unique $nets]]
}

proc eco_detailed_route { block eco_reach eco_retries drc_report maze_log route_args } {
  set reach [expr { round($eco_reach * [$block getDbUnitsPerMicron]) }]
  set row_bins [eco_row_bins $block]
  set last_end {}
  for { set attempt 0 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $drc_report -output_maze $maze_log {*}$route_args } \
      message options]
    set text [utl::teeStringEnd]
    if { !$failed } {
      # Violations that the router could not clear between kept wires: their nets are routed
      # again from their global routes
      lassign [eco_report_nets $block $drc_report] count nets
      if { $count == 0 } {
        break
      }
      if { $attempt >= $eco_retries || [llength $nets] == 0 } {
        utl::error FLW 982 "ECO route: $count violations left after detailed routing ($drc_report)."
      }
      set end [list violations $count [lmap net $nets { $net getName }]]
      if { $end eq $last_end } {
        utl::error FLW 978 "ECO route: $count violations on the same nets as the try before ($drc_report)."
      }
      set last_end $end
      puts "ECO route: $count violations left; wires of [eco_destroy_wires $nets] nets in them taken off, routing again"
      continue
    }
    set pins [lsort -unique [lmap {match pin} \
      [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]]
    if { $attempt >= $eco_retries || [llength $pins] == 0 } {
      error $message [dict get $options -errorinfo]
    }
    set end [list access $pins]
    if { $end eq $last_end } {
      utl::error FLW 978 "ECO route: DRT-1231 on the same pins as the try before: $pins"
    }
    set last_end $end
    set nets {}
    foreach pin $pins {
      set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
      if { $inst eq "NULL" } {
        error $message [dict get $options -errorinfo]
      }
      lappend nets {*}[eco_neighbour_nets $inst $reach $row_bins]
    }
    set count [eco_destroy_wires $nets]
    puts "ECO route: DRT-1231 on [llength $pins] pins ($pins); wires of $count nets around them taken off, routing again"
  }
}

# Every signal net that joins two or more pins must have wires after routing. An ECO that leaves
# a net open (no guide, so the router never saw it) shows up at sign-off only as a driver
# without parasitics; here it stops the stage.
proc eco_check_routed { block } {
  set open {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] ne "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      lappend open [$net getName]
    }
  }
  if { [llength $open] > 0 } {
    utl::error FLW 983 "ECO route: [llength $open] signal nets without wires, first [lrange $open 0 9]"
  }
  puts "ECO route: every signal net with two or more pins has wires"
}
