# One ICG with SE held at 1, read with the stock and the shift-mode Liberty at SS
# Usage: sta -no_splash -exit tests/cases/clock_gate_held_open.tcl
# The register behind the gate must take a rising edge with the shift-mode Liberty, exactly as
# with SE left free, and SE held at 0 must time alike with either Liberty.
set here [file dirname [file normalize [info script]]]
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set nldm $flow_home/platforms/asap7/lib/NLDM

# One session for each Liberty and test_mode value
if { ![info exists ::env(CASE_LIBERTY)] } {
  set results {}
  foreach {liberty test_mode} {stock free stock 1 stock 0 shift 1 shift 0} {
    set ::env(CASE_LIBERTY) $liberty
    set ::env(CASE_TEST_MODE) $test_mode
    set text [exec sta -no_splash -exit [info script] 2>@ stderr]
    puts $text
    if { ![regexp {result (.*)$} $text -> values] } {
      puts "FAIL  $liberty, test_mode $test_mode: no result"
      exit 1
    }
    dict set results "$liberty $test_mode" $values
  }

  set failed 0
  proc check { passed text } {
    puts "[expr { $passed ? "PASS" : "FAIL" }]  $text"
    if { !$passed } {
      set ::failed 1
    }
  }
  set held [dict get $results "shift 1"]
  set free [dict get $results "stock free"]
  puts "info  stock Liberty, test_mode 1: rising arrival [dict get $results "stock 1" rise] at u_capture/CLK, hold slack [dict get $results "stock 1" hold] at u_capture/D"
  check [expr { [dict get $held hold] ne "INF" }] "shift Liberty, test_mode 1: u_capture/D has a hold check, slack [dict get $held hold] ps"
  foreach key {rise hold setup} {
    check [expr { [dict get $held $key] eq [dict get $free $key] }] \
      "shift Liberty, test_mode 1: $key [dict get $held $key], stock Liberty with test_mode free [dict get $free $key]"
  }
  check [expr { [dict get $results "shift 0"] eq [dict get $results "stock 0"] }] \
    "test_mode 0 reads alike with both Liberty files: [dict get $results "shift 0"]"
  exit $failed
}

# Session
source $here/../../flow/scripts/shift_liberty.tcl
foreach file [list $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz] {
  if { $::env(CASE_LIBERTY) eq "shift" } {
    set copy [shift_liberty_copy $file]
    read_liberty $copy
    if { $copy ne $file } {
      file delete $copy
    }
  } else {
    read_liberty $file
  }
}
read_verilog $here/clock_gate_held_open.v
link_design clock_gate_held_open
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 20 -clock clk [get_ports {d enable}]
set_output_delay 0 -clock clk [get_ports q]
if { $::env(CASE_TEST_MODE) ne "free" } {
  set_case_analysis $::env(CASE_TEST_MODE) [get_ports test_mode]
}
report_edges -from [get_pins u_gate/CLK] -to [get_pins u_gate/GCLK]
set capture_clock [get_pins u_capture/CLK]
set values [list rise [get_property $capture_clock arrival_max_rise] \
  hold [get_property [get_pins u_capture/D] slack_min] setup [get_property [get_pins u_capture/D] slack_max] \
  enable_hold [get_property [get_pins u_gate/ENA] slack_min] enable_setup [get_property [get_pins u_gate/ENA] slack_max]]
puts "$::env(CASE_LIBERTY) test_mode $::env(CASE_TEST_MODE) result $values"
