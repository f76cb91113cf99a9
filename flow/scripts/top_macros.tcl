# Lanes along the south edge, lane 0 west, each with its capture-log SRAM upright to its east
# and the pattern SRAM at the east end of the west region. Every SRAM keeps its R0 pins on the
# west edge, facing the logic that drives it, and every lane stands unrotated.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set lane_master [$db findMaster byte_lane]
set sram_master [$db findMaster fakeram_256x128]
set lane_width [expr { [$lane_master getWidth] / double($dbu) }]
set lane_height [expr { [$lane_master getHeight] / double($dbu) }]
set sram_width [expr { [$sram_master getWidth] / double($dbu) }]
set sram_height [expr { [$sram_master getHeight] / double($dbu) }]
set channel $::env(TOP_LANE_CHANNEL)
set plain $::env(TOP_PLAIN_CHANNEL)
set lane_pitch [expr { $lane_width + $channel + $sram_width + $plain }]
set die_width [expr { [$die dx] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
# Lanes stand on the band of port-buffer rows, whose top the lanes' halo leaves clear
set bottom [expr { [$core yMin] / double($dbu) + $::env(TOP_PORT_BAND) + $::env(MACRO_ROWS_HALO_Y) }]
set west_width [expr { $die_width - 4 * $lane_pitch }]

# The SRAM's address, enables and clock sit in its top 8 um, which reach into the north strip
set sram_reach 10.0

proc macro_named { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 961 "Macros: $pattern matches [llength $found] macros."
  }
  return [lindex $found 0]
}

# Halos match the rows that tapcell cuts around each macro, so the lane channel (two halos
# wide) and the plain channel (one) carry wires only. The pocket below each capture-log SRAM
# keeps its rows for the buffers of the read data, whose pins sit at the SRAM's bottom.
proc fix_macro { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
  set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
  $inst setHalo $halo_x $halo_y $halo_x $halo_y 0
}

for { set index 0 } { $index < 4 } { incr index } {
  set lane_x [expr { $west_width + $index * $lane_pitch }]
  fix_macro [macro_named u_lane$index] $lane_x $bottom

  set sram_x [expr { $lane_x + $lane_width + $channel }]
  set sram_y [expr { $bottom + $lane_height + $sram_reach - $sram_height }]
  fix_macro [macro_named *u_log_ram$index/*] $sram_x $sram_y
}

set pattern_x [expr { $west_width - $plain - $sram_width }]
set pattern_y [expr { $core_top - $::env(MACRO_ROWS_HALO_Y) - $sram_height }]
fix_macro [macro_named *u_pattern_ram/*] $pattern_x $pattern_y

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts [format "Macros: %-40s %-16s (%.3f, %.3f) %s" [$inst getName] \
      [[$inst getMaster] getName] [expr { [lindex [$inst getLocation] 0] / double($dbu) }] \
      [expr { [lindex [$inst getLocation] 1] / double($dbu) }] [$inst getOrient]]
  }
}
