# South edge of lobsterpot_phy against the analog parts' views of its four lanes, at SS and FF
# Usage: ANALOG_BLOCK_LIB_SS=lib ANALOG_BLOCK_LIB_FF=lib ANALOG_TX_ARRIVAL_SS=ps ANALOG_TX_ARRIVAL_FF=ps
#   [ANALOG_PART_LIBS_SS="libs"] [ANALOG_PART_LIBS_FF="libs"] [ANALOG_WORK=dir]
#   sta -no_splash -exit scripts/analog_views_check.tcl
set project [file normalize [file join [file dirname [info script]] ..]]

# One sta session per corner
if { ![info exists ::env(ANALOG_CORNER)] } {
  set status 0
  foreach corner {ss ff} {
    set ::env(ANALOG_CORNER) $corner
    if { [catch { exec sta -no_splash -exit [info script] >@ stdout 2>@ stderr }] } {
      puts "FAIL  [string toupper $corner]  session ended with a miss or an error"
      set status 1
    }
  }
  exit $status
}

set corner $::env(ANALOG_CORNER)
set ::label [string toupper $corner]
source [file join $project scripts report_procs.tcl]

proc setting { name {default ""} } {
  set key ANALOG_${name}_$::label
  if { [info exists ::env($key)] && $::env($key) ne "" } {
    return $::env($key)
  }
  if { $default eq "" } {
    stop "$key is not set"
  }
  return $default
}

# Ports of a Liberty cell or a Verilog module, {name {direction width}}
proc cell_ports { cell } {
  set ports {}
  foreach port [get_lib_pins -quiet $cell/*] {
    if { [$port is_bus_bit] } {
      continue
    }
    set width 1
    if { [regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> high low] } {
      set width [expr { abs($high - $low) + 1 }]
    }
    dict set ports [get_name $port] [list [get_property $port direction] $width]
  }
  return $ports
}

proc module_ports { file module } {
  set handle [open [readable $file]]
  set text [read $handle]
  close $handle
  if { ![regexp "module\\s+$module\\s*\\((\[^;\]*)\\);" $text -> body] } {
    stop "no module $module in $file"
  }
  set ports {}
  foreach declaration [split $body ,] {
    set declaration [string trim $declaration]
    if { ![regexp {^(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)$} $declaration \
      -> direction high low name] } {
      stop "unreadable port '$declaration' in $file"
    }
    set width [expr { $high eq "" ? 1 : abs($high - $low) + 1 }]
    dict set ports $name [list $direction $width]
  }
  return $ports
}

# The block's port that faces a part's port in a lane
proc block_port { port lane } {
  switch -- $port {
    clk_phy { return clk_phy }
    rdqs_div { return rdqs_div$lane }
    default { return ${port}_l$lane }
  }
}

# Libraries
# The deserializer's arcs start at its own strobe output. OpenSTA warns about such arcs and
# times them.
suppress_msg 1212 1214
set block_lib [setting BLOCK_LIB]
set part_libs [setting PART_LIBS [glob -nocomplain $project/views/liberty/*_$corner.lib]]
foreach library [concat [list $block_lib] $part_libs] {
  if { [catch { read_liberty [readable $library] } message] } {
    stop "cannot read $library: $message"
  }
}
set tx_arrival [setting TX_ARRIVAL]
if { ![string is double -strict $tx_arrival] } {
  stop "ANALOG_TX_ARRIVAL_$::label is not a time in ps: $tx_arrival"
}
set parts {lp_serializer lp_deserializer lp_delay_line}
foreach cell [concat lobsterpot_phy $parts] {
  if { [llength [get_lib_cells -quiet */$cell]] != 1 } {
    stop "[llength [get_lib_cells -quiet */$cell]] Liberty cells $cell in $block_lib $part_libs"
  }
}
puts "info  $::label  block $block_lib, parts $part_libs, mean clk_phy arrival at the TX registers $tx_arrival ps"

# Verilog black boxes against the Liberty cells
set part_ports {}
foreach cell $parts {
  set liberty [cell_ports $cell]
  set verilog [module_ports $project/views/verilog/$cell.v $cell]
  set differences {}
  foreach name [lsort -unique [concat [dict keys $liberty] [dict keys $verilog]]] {
    set in_liberty [expr { [dict exists $liberty $name] ? [join [dict get $liberty $name] " "] : "none" }]
    set in_verilog [expr { [dict exists $verilog $name] ? [join [dict get $verilog $name] " "] : "none" }]
    if { $in_liberty ne $in_verilog } {
      lappend differences "$name ($in_liberty in Liberty, $in_verilog in Verilog)"
    }
  }
  verdict [expr { [llength $differences] == 0 }] [expr { [llength $differences] == 0 \
    ? "$cell: [dict size $liberty] ports, Verilog and Liberty agree" \
    : "$cell: Verilog and Liberty differ on [join $differences {, }]" }]
  dict set part_ports $cell $liberty
}

# Parts against the block's south edge
# Every part port meets the block port of its lane with the opposite direction and the same
# width, clk_phy excepted, which both take from the chip. Every tx, rx and strobe port of the
# block meets one part port.
set block [cell_ports lobsterpot_phy]
set lanes {0 1 2 3}
set opposite {input output output input}
set connections {}
set used {}
set misses {}
foreach lane $lanes {
  dict for {cell ports} $part_ports {
    dict for {name shape} $ports {
      lassign $shape direction width
      set port [block_port $name $lane]
      set wanted [expr { $name eq "clk_phy" ? $direction : [dict get $opposite $direction] }]
      if { ![dict exists $block $port] } {
        lappend misses "$cell $name has no block port $port"
      } elseif { [dict get $block $port] ne [list $wanted $width] } {
        lappend misses "$cell $name ($direction, $width bits) meets $port ([join [dict get $block $port] {, }] bits)"
      }
      dict set connections $lane $cell $name $port
      dict lappend used $port $cell
    }
  }
}
set edge 0
foreach port [lsort [dict keys $block]] {
  if { ![regexp {^(tx_\w+_l\d|rx_\w+_l\d|rdqs_div\d)$} $port] } {
    continue
  }
  incr edge
  if { ![dict exists $used $port] } {
    lappend misses "block port $port meets no part"
  } elseif { [llength [dict get $used $port]] > 1 } {
    lappend misses "block port $port meets [join [dict get $used $port] { and }]"
  }
}
if { [llength $misses] > 0 } {
  stop "south edge: [join $misses {; }]"
}
verdict 1 "south edge: $edge block ports meet the parts of four lanes"

# Chip around the south edge
set work $project/build/analog_views
if { [info exists ::env(ANALOG_WORK)] && $::env(ANALOG_WORK) ne "" } {
  set work [file normalize $::env(ANALOG_WORK)]
}
file mkdir $work
set netlist $work/south_edge_$corner.v
set wires {}
set block_pins [list ".clk_phy(clk_phy)"]
set part_instances {}
dict for {lane cells} $connections {
  dict for {cell ports} $cells {
    set pins {}
    dict for {name port} $ports {
      lappend pins ".$name\($port\)"
      if { $port ne "clk_phy" } {
        set width [lindex [dict get $block $port] 1]
        lappend wires "  wire [expr { $width > 1 ? "\[[expr { $width - 1 }]:0\] " : "" }]$port;"
        lappend block_pins ".$port\($port\)"
      }
    }
    lappend part_instances "  $cell u_${cell}_l$lane ([join $pins {, }]);"
  }
}
set handle [open $netlist w]
puts $handle "module lobsterpot_south_edge (clk_phy);"
puts $handle "  input clk_phy;"
puts $handle [join $wires "\n"]
puts $handle "  lobsterpot_phy u_block ([join $block_pins {, }]);"
puts $handle [join $part_instances "\n"]
puts $handle "endmodule"
close $handle
if { [catch { read_verilog $netlist; link_design lobsterpot_south_edge } message] } {
  stop "cannot link $netlist: $message"
}

# Clocks, as the block's functional constraints set them
# The parts' clk_phy arrives at the mean clk_phy arrival at the block's TX registers, from which
# the TX budgets count. The received word may change at the strobe edge itself, which the
# deserializer's arcs cannot carry, so their early delay is derated to 0.
set period 937.5
create_clock -name clk_phy -period $period [get_ports clk_phy]
foreach lane $lanes {
  create_clock -name rdqs_div$lane -period $period [get_pins u_lp_deserializer_l$lane/rdqs_div]
}
set_clock_uncertainty -setup 28.125 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_latency $tx_arrival [get_pins {u_lp_serializer_l*/clk_phy u_lp_delay_line_l*/clk_phy}]
set_timing_derate -early -cell_delay 0 [get_cells u_lp_deserializer_l*]

# Worst path of each pin, {checked worst_slack paths}
proc pin_paths { pins delay } {
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count [llength $pins] \
    -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [list [llength $paths] $worst $paths]
}

proc interface { lane name pins } {
  set count [llength $pins]
  lassign [pin_paths $pins max] setup_checked setup
  lassign [pin_paths $pins min] hold_checked hold
  set text "lane $lane $name: "
  if { $setup_checked < $count || $hold_checked < $count } {
    verdict 0 "$text$setup_checked setup and $hold_checked hold checks on $count pins"
    return
  }
  verdict [expr { $setup >= 0 && $hold >= 0 }] [format "%ssetup slack %.1f ps, hold slack %.1f ps, %d pins" \
    $text $setup $hold $count]
}

# TX and RX of each lane
foreach lane $lanes {
  set tx_pins {}
  foreach cell {lp_serializer lp_delay_line} {
    foreach pin [get_pins u_${cell}_l$lane/*] {
      if { [get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk_phy" } {
        lappend tx_pins $pin
      }
    }
  }
  interface $lane TX $tx_pins
  set rx_pins [get_pins u_block/rx_*_l$lane*]
  interface $lane RX $rx_pins

  # Strobe
  # Every received word leaves the deserializer on a rising strobe edge and is captured at the
  # block's strobe pin of the lane on a rising edge, one strobe period later.
  set strobe rdqs_div$lane
  set source u_lp_deserializer_l$lane/rdqs_div
  set wrong {}
  lassign [pin_paths $rx_pins max] checked worst paths
  foreach path $paths {
    set data [get_full_name [get_property $path endpoint]]
    set edge [$path target_clk_edge]
    set capture_pin [get_full_name [[$path target_clk_path] pin]]
    if { ![regexp {(\S+) ([v^]) clk_src (\S+)} [[$path path] tag] -> launch_clock launch_edge launch_pin] } {
      lappend wrong "$data (unreadable launch)"
    } elseif { $launch_clock ne $strobe || $launch_edge ne "^" || $launch_pin ne $source } {
      lappend wrong "$data launched by $launch_clock $launch_edge at $launch_pin"
    } elseif { [get_name [$edge clock]] ne $strobe || [$edge transition] ne "^" \
      || $capture_pin ne "u_block/$strobe" } {
      lappend wrong "$data captured by [get_name [$edge clock]] [$edge transition] at $capture_pin"
    }
  }
  if { $checked < [llength $rx_pins] } {
    lappend wrong "[expr { [llength $rx_pins] - $checked }] pins without a strobe path"
  }
  verdict [expr { [llength $wrong] == 0 }] [expr { [llength $wrong] == 0 \
    ? "lane $lane strobe: $checked words leave on a rising $strobe edge and are captured on the next at u_block/$strobe" \
    : "lane $lane strobe: [join [lrange $wrong 0 3] {; }]" }]
}

if { $::failed } {
  foreach delay {max min} {
    report_checks -path_delay $delay -format full_clock -digits 1
  }
}
exit $::failed
