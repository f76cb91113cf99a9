# Flat lobsterpot_phy with its four lanes, for the sessions of flat_timing.tcl and crossing_report.tcl
# The caller sets mode and corner and sources report_procs.tcl first.

proc lane_cells { lane pattern } {
  set cells {}
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    if { [string match $lane/* [get_full_name $cell]] } {
      lappend cells $cell
    }
  }
  return $cells
}

# Libraries
# The lane's own timing views are left out, so that byte_lane links to its netlist. In shift
# mode the clock gates are read from copies in which a gate held open by SE still passes the
# rising edge (flow/scripts/shift_liberty.tcl).
source [file join [file dirname [info script]] .. flow scripts shift_liberty.tcl]
suppress_msg 1212
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if { [string match byte_lane_* [file tail $library]] } {
    continue
  }
  set file [readable $library]
  if { $mode eq "shift" && [catch { set file [shift_liberty_copy $library] } message] } {
    stop "cannot mend the clock gates of $library: $message"
  }
  if { [catch { read_liberty $file } message] } {
    stop "cannot read $library: $message"
  }
  if { $file ne $library } {
    file delete $file
  }
}

# Netlists
set lane_netlist [readable $::env(FLAT_LANE_NETLIST)]
set top_netlist [readable $::env(FLAT_TOP_NETLIST)]
if { [catch {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design lobsterpot_phy
} message] } {
  stop "cannot link lobsterpot_phy from $top_netlist and $lane_netlist: $message"
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if { [llength $instance] != 1 || [get_property $instance ref_name] ne "byte_lane" \
    || [llength [get_cells -quiet $lane/*]] == 0 } {
    stop "$lane is not a byte_lane netlist instance"
  }
}

# Parasitics
# The top's SPEF ends at the lane pins, and each lane copy gets the lane's own SPEF below them.
set top_spef [readable $::env(FLAT_TOP_SPEF)]
set lane_spef [readable $::env(FLAT_LANE_SPEF)]
if { [catch {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
} message] } {
  stop "cannot read the SPEF: $message"
}
set missing [missing_parasitics]
if { $missing > 0 } {
  stop "$missing drivers without parasitics after reading $top_spef and $lane_spef"
}

# Constraints
set sdc $::env(PROJECT_DIR)/constraints/lobsterpot_phy.$mode.sdc
set other FLAT_[string toupper $mode]_SDC
if { [info exists ::env($other)] && $::env($other) ne "" } {
  set sdc $::env($other)
}
set ::clock_tree_built 1
if { [catch { read_sdc [readable $sdc] } message] } {
  stop "cannot read $sdc: $message"
}
if { [llength [all_clocks]] == 0 } {
  stop "$sdc defines no clock"
}

# Capture FIFO exceptions of each lane
# The top's constraints see the lane as a timing view and leave out the lane SDC's bounds on its
# capture FIFO (constraints/byte_lane.func.sdc, 'Capture FIFO'). Flat, the strobe-to-clk_phy
# crossings inside each lane need them, so they are set here again as the lane's SDC states them.
foreach lane $lanes {
  set write_gray [lane_cells $lane *u_write_pointer/gray*]
  set gray_stage1 [lane_cells $lane *u_write_gray_sync/stage1*]
  set storage [lane_cells $lane *u_fifo/storage*]
  set read_word [lane_cells $lane *u_fifo/rd_word*]
  foreach {name cells} [list "write pointer" $write_gray "first stage" $gray_stage1 \
    storage $storage "read word" $read_word] {
    if { [llength $cells] == 0 } {
      stop "no $name cells in $lane"
    }
  }
  # Gray pointer into the first synchroniser stage
  set_max_delay 250 -ignore_clock_latency -from $write_gray -to $gray_stage1
  # Synchroniser input: the first stage may go metastable, so no hold check.
  set_false_path -hold -from $write_gray -to $gray_stage1
  # Storage through the read mux into the output register
  set_max_delay 937.5 -ignore_clock_latency -from $storage -to $read_word
  # Held from its write until its read, so no hold check
  set_false_path -hold -from $storage -to $read_word
}
foreach clock [all_clocks] {
  if { ![$clock is_propagated] } {
    stop "clock [get_name $clock] is not propagated"
  }
}
puts "info  $::label  lobsterpot_phy from $top_netlist and $lane_netlist, $top_spef and $lane_spef, $sdc"
