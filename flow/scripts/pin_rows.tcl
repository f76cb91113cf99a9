# Pins in a row along one die edge

# Places NAMES in order, evenly from START to END (um along the edge, west to east or south to
# north), taking LAYERS in turn and moving each pin onto a free track of its layer.
proc place_pin_row { edge names start end layers } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { $count > 1 ? ($end - $start) / double($count - 1) : 0.0 }]
  set used [dict create]

  for { set index 0 } { $index < $count } { incr index } {
    set name [lindex $names $index]
    set layer_name [lindex $layers [expr { $index % [llength $layers] }]]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set position [expr { round(($start + $index * $step) * $dbu) }]
    if { $edge == "north" || $edge == "south" } {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set track [track_near $tracks $position]
    while { [dict exists $used $layer_name,$track] } {
      incr track
    }
    dict set used $layer_name,$track 1
    set coordinate [expr { [lindex $tracks $track] / double($dbu) }]

    set width [expr { [$layer getWidth] / double($dbu) }]
    switch $edge {
      north { set location [list $coordinate [expr { [$die yMax] / double($dbu) }]] }
      south { set location [list $coordinate [expr { [$die yMin] / double($dbu) }]] }
      west { set location [list [expr { [$die xMin] / double($dbu) }] $coordinate] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $coordinate] }
    }
    if { $edge == "north" || $edge == "south" } {
      set size [list $width 0.2]
    } else {
      set size [list 0.2 $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

# Index of the track nearest to POSITION (database units)
proc track_near { tracks position } {
  set low 0
  set high [expr { [llength $tracks] - 1 }]
  while { $low < $high } {
    set middle [expr { ($low + $high) / 2 }]
    if { [lindex $tracks $middle] < $position } {
      set low [expr { $middle + 1 }]
    } else {
      set high $middle
    }
  }
  return $low
}

# Ports whose bus name (the name without its bit index) matches PATTERN, by bus name and then
# bit, lowest first
proc ports_like { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { ![regexp {^(.*)\[(\d+)\]$} $name -> bus bit] } {
      set bus $name
      set bit -1
    }
    if { [string match $pattern $bus] } {
      lappend found [list $bus $bit $name]
    }
  }
  set found [lsort -integer -index 1 $found]
  set found [lsort -index 0 $found]
  return [lmap entry $found { lindex $entry 2 }]
}

# Ports that no rule has placed yet
proc ports_left { placed } {
  set left {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [lsearch -exact $placed [$bterm getName]] < 0 } {
      lappend left [$bterm getName]
    }
  }
  return $left
}
