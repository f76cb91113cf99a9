# Lane pins: serializer and deserializer on the south edge, DFI and controls on the north edge
source $::env(PROJECT_DIR)/flow/scripts/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] dx] / double($dbu) }]
set middle [expr { $width / 2.0 }]
set corner 1.0
set layers {M5 M3}

# Bits of one DQ, DMI or parity pin over the eight beats
proc pin_beats { bus pin } {
  set bits {}
  for { set beat 0 } { $beat < 8 } { incr beat } {
    lappend bits "$bus\[[expr { 8 * $beat + $pin }]\]"
  }
  return $bits
}

proc slice { tx_bus rx_bus pin } {
  return [concat [pin_beats $tx_bus $pin] [pin_beats $rx_bus $pin]]
}

# South edge, in the order of the analog column
set south_west {}
foreach pin {0 1 2 3} {
  lappend south_west {*}[slice tx_dq rx_dq $pin]
}
lappend south_west {*}[ports_like tx_dmi] {*}[ports_like rx_dmi]
lappend south_west {*}[ports_like tx_oe] {*}[ports_like tx_dly]
set south_east [ports_like rx_valid]
lappend south_east {*}[ports_like tx_par] {*}[ports_like rx_par]
foreach pin {4 5 6 7} {
  lappend south_east {*}[slice tx_dq rx_dq $pin]
}

place_pin_row south $south_west $corner [expr { $middle - 0.5 }] $layers
place_pin_row south rdqs_div $middle $middle M5
place_pin_row south $south_east [expr { $middle + 0.5 }] [expr { $width - $corner }] $layers

# North edge: write side west, read side east, clocks together in the middle
set north_west {}
foreach pattern {dfi_wrdata dfi_wrdata_mask dfi_wrdata_en dfi_rddata_en cfg_* rst_n clk_rst_n test_mode \
  scan_en scan_in} {
  lappend north_west {*}[ports_like $pattern]
}
set north_east {}
foreach pattern {scan_out sts_* dfi_rddata_valid dfi_rddata_dbi dfi_rddata} {
  lappend north_east {*}[ports_like $pattern]
}
set clocks {clk_phy clk_h clk_q}

place_pin_row north $north_west $corner [expr { $middle - 1.2 }] $layers
place_pin_row north $clocks [expr { $middle - 0.6 }] [expr { $middle + 0.6 }] M5
place_pin_row north $north_east [expr { $middle + 1.2 }] [expr { $width - $corner }] $layers

set unplaced [ports_left [concat $south_west rdqs_div $south_east $north_west $clocks \
  $north_east]]
if { [llength $unplaced] > 0 } {
  utl::error FLW 921 "Lane pins: no rule places [join $unplaced {, }]."
}
