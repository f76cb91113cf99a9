# Top outline from the hardened lane, the SRAMs and the synthesized cell area
# Lanes stand in a row along the south edge, above a band of rows for the south ports' buffers,
# each followed by a lane channel, its capture-log SRAM and a plain channel. The north strip spans the die above them. The west region takes the
# shared logic that is not in a lane slice, together with the pattern SRAM, at TOP_UTILIZATION.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set lane [$db findMaster byte_lane]
set sram [$db findMaster fakeram_256x128]
set lane_width [expr { [$lane getWidth] / double($dbu) }]
set lane_height [expr { [$lane getHeight] / double($dbu) }]
set sram_width [expr { [$sram getWidth] / double($dbu) }]
set sram_height [expr { [$sram getHeight] / double($dbu) }]

# Cells at their scan size, split into the lane slices and the rest
set slice_area 0.0
set west_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [master_area $master]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  }
  set in_slice 0
  foreach pattern $::env(TOP_SLICE_CELLS) {
    if { [string match $pattern [$inst getName]] } {
      set in_slice 1
    }
  }
  if { $in_slice } {
    set slice_area [expr { $slice_area + $area }]
  } else {
    set west_area [expr { $west_area + $area }]
  }
}

set margin $::env(TOP_EDGE_MARGIN)
set lane_pitch [expr { $lane_width + $::env(TOP_LANE_CHANNEL) + $sram_width \
  + $::env(TOP_PLAIN_CHANNEL) }]

# North strip: at least TOP_NORTH_STRIP, and deep enough for the lane slices at the target
# utilization over the width of the four lanes
set strip [expr { max($::env(TOP_NORTH_STRIP), \
  $slice_area / $::env(TOP_UTILIZATION) / (4 * $lane_pitch)) }]
set band [expr { $::env(TOP_PORT_BAND) + $::env(MACRO_ROWS_HALO_Y) }]
set die_height [expr { $margin + $band + $lane_height + $strip + $margin }]

# West region: its logic at the target utilization, plus the pattern SRAM and its channel
set west_height [expr { $die_height - 2 * $margin }]
set west_width [expr { ($west_area / $::env(TOP_UTILIZATION) \
  + ($sram_width + $::env(TOP_LANE_CHANNEL)) * $west_height) / $west_height }]
set west_width [expr { max($west_width, $::env(TOP_WEST_WIDTH)) }]

set site 0.054
set row 0.27
set west_width [expr { ceil($west_width / $site) * $site }]
set die_width [expr { $west_width + 4 * $lane_pitch }]
set die_width [expr { ceil($die_width / $site) * $site }]
set die_height [expr { ceil($die_height / (2 * $row)) * 2 * $row }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

set report [open $::env(REPORTS_DIR)/top_outline.txt w]
puts $report [format "lane                    %.3f x %.3f um" $lane_width $lane_height]
puts $report [format "lane slice cells        %10.1f um2" $slice_area]
puts $report [format "west region cells       %10.1f um2" $west_area]
puts $report [format "west region width       %.3f um" $west_width]
puts $report [format "die                     %.3f x %.3f um (%.2f:1)" $die_width $die_height \
  [expr { $die_width / $die_height }]]
puts $report [format "north strip             %.3f um, capacity %.0f um2 for %.0f um2 of slices" \
  $strip [expr { $strip * ($die_width - $west_width) }] $slice_area]
close $report
puts [exec cat $::env(REPORTS_DIR)/top_outline.txt]
