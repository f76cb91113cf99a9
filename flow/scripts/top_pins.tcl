# Top pins: each lane's serializer, deserializer and DFI ports straight above or below its own
# pins, channel ports between the two lanes of a channel, APB on the west edge, and clocks,
# resets and scan at the southwest corner
source $::env(PROJECT_DIR)/flow/scripts/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr { [$die dy] / double($dbu) }]
set placed {}

# Lane ports, on the track and layer of the lane pin they feed
for { set index 0 } { $index < 4 } { incr index } {
  set lane [$block findInst u_lane$index]
  set origin_x [lindex [$lane getLocation] 0]
  set lane_height [[$lane getMaster] getHeight]
  foreach mterm [[$lane getMaster] getMTerms] {
    set name [$mterm getName]
    if { ![regexp {^([a-z_]+)(\[\d+\])?$} $name -> bus bit] } {
      continue
    }
    if { $bus == "rdqs_div" } {
      set port rdqs_div$index
    } elseif { [regexp {^(tx_|rx_|dfi_)} $bus] } {
      set port ${bus}_l$index$bit
    } else {
      continue
    }
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" } {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr { ($origin_x + ([$box xMin] + [$box xMax]) / 2.0) / $dbu }]
    set layer [[$box getTechLayer] getName]
    set edge [expr { [$box yMin] < $lane_height / 2 ? "south" : "north" }]
    place_pin_row $edge [list $port] $x $x [list $layer]
    lappend placed $port
  }
}

# Channel ports between the lanes of each channel, the forwarded clock in the middle
foreach {channel west_lane east_lane} {a 0 1 b 2 3} {
  set west_box [[$block findInst u_lane$west_lane] getBBox]
  set east_box [[$block findInst u_lane$east_lane] getBBox]
  set start [expr { [$west_box xMax] / double($dbu) + 1.0 }]
  set end [expr { [$east_box xMin] / double($dbu) - 1.0 }]
  set middle [expr { ($start + $end) / 2.0 }]
  set west_side {}
  set east_side {}
  foreach pattern [list dfi_phyupd_*_$channel dfi_osc_req_$channel] {
    lappend west_side {*}[ports_like $pattern]
  }
  foreach pattern [list dfi_osc_valid_$channel dfi_osc_count_$channel] {
    lappend east_side {*}[ports_like $pattern]
  }
  if { $channel == "a" } {
    lappend west_side {*}[ports_like dfi_init_complete]
  }
  place_pin_row north $west_side $start [expr { $middle - 1.0 }] {M5 M7}
  place_pin_row north clk_dfi_$channel $middle $middle M7
  place_pin_row north $east_side [expr { $middle + 1.0 }] $end {M5 M7}
  lappend placed {*}$west_side clk_dfi_$channel {*}$east_side
}

# APB on the west edge, above the clock and reset unit
set apb {}
foreach pattern {pclk presetn apb_p*} {
  lappend apb {*}[ports_like $pattern]
}
place_pin_row west $apb [expr { $die_height * 0.35 }] [expr { $die_height - 2.0 }] {M4 M6}
lappend placed {*}$apb

# Clocks, resets and scan at the southwest corner
set corner [list clk_phy scan_clk clk_rst_n rst_n test_mode scan_en]
lappend corner {*}[ports_like scan_in] {*}[ports_like scan_out]
set west_end [expr { [[[$block findInst u_lane0] getBBox] xMin] / double($dbu) - 4.0 }]
place_pin_row south $corner 1.0 $west_end {M5 M7}
lappend placed {*}$corner

set unplaced [ports_left $placed]
if { [llength $unplaced] > 0 } {
  utl::error FLW 971 "Top pins: no rule places [join $unplaced {, }]."
}
