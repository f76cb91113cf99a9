# Lane outline from the synthesized cell area
# The lane is sized so that four lanes, their capture-log SRAMs and the shared west region make
# a top of TOP_OUTLINE_RATIO width to height. Scan flops are counted at their swapped size,
# since the swap runs after this step.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set cell_area 0.0
set scan_extra 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [master_area $master] }]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_extra [expr { $scan_extra + [master_area $scan_master] - [master_area $master] }]
    incr flop_count
  }
}
set placed_area [expr { $cell_area + $scan_extra }]
set core_area [expr { $placed_area / $::env(LANE_UTILIZATION) }]

# Top geometry that the lane must fit: channel, SRAM width, plain channel to the next lane
set margin $::env(LANE_CORE_MARGIN)
set ratio $::env(TOP_OUTLINE_RATIO)
set lane_pitch_extra [expr { 8.0 + 16.72 + 4.0 }]
set top_height_extra [expr { $::env(TOP_NORTH_STRIP) + 6.0 }]

# ratio * (h + 2m + north) = west + 4 * (core_area / h + 2m + extra), solved for h
set a $ratio
set b [expr { $ratio * (2 * $margin + $top_height_extra) - $::env(TOP_WEST_WIDTH) \
  - 8 * $margin - 4 * $lane_pitch_extra }]
set c [expr { -4.0 * $core_area }]
set core_height [expr { (-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) }]

# Snap to two rows in height and ten sites in width
set row_pair 0.54
set site_group 0.54
set core_height [expr { ceil($core_height / $row_pair) * $row_pair }]
set core_width [expr { ceil($core_area / $core_height / $site_group) * $site_group }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

set top_width [expr { $::env(TOP_WEST_WIDTH) + 4 * ($die_width + $lane_pitch_extra) }]
set top_height [expr { $die_height + $top_height_extra }]

set report [open $::env(REPORTS_DIR)/lane_outline.txt w]
puts $report [format "synthesized cell area   %10.1f um2" $cell_area]
puts $report [format "scan swap, %5d flops   %10.1f um2" $flop_count $scan_extra]
puts $report [format "core area at %.0f%%       %10.1f um2" \
  [expr { 100 * $::env(LANE_UTILIZATION) }] $core_area]
puts $report [format "core                    %.3f x %.3f um" $core_width $core_height]
puts $report [format "die                     %.3f x %.3f um" $die_width $die_height]
puts $report [format "top estimate            %.1f x %.1f um (%.2f:1)" \
  $top_width $top_height [expr { $top_width / $top_height }]]
close $report
puts [exec cat $::env(REPORTS_DIR)/lane_outline.txt]
